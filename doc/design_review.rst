.. ----------------------------------------------------------------------------
.. design_review.rst
.. Findings against the plan and their cover
.. ----------------------------------------------------------------------------

==========================
Grumium-CFC Design Review
==========================

1 First review
==============

The plan was reviewed before design work by working concrete cases through
it. Each finding is listed with its failing case, its severity, the fix and
the run that covers it. Runs named test=NAME belong to the top testbench, and
the two Murphi models are the message model and the bank pipeline model.

===  ==================================================  ========  ============================================  ==============================
ID   Failing case                                        Severity  Fix or reason for none                        Covered by
===  ==================================================  ========  ============================================  ==============================
R1   A class-6 frame with words 0 to 7 nonzero needs     serious   Class 6 only with 3 to 7 nonzero words in     test=classes with maps 0x00FF,
     beats 0 to 2 for its first half, and with map                 words 0 to 7, else class 7. Each half reads   0xFF00, 0x03FC, 0x7F80
     0xFF00 the second half waits on a popcount.                   a beat pair fixed by class.
R2   Full writes to ways 0 and 1 of one tag row back to  serious   Every tag row write takes the newest row      bank pipeline model,
     back. The second reuses the older lookup and                  with pending updates merged, and so does a    test=order, test=findings
     clears way 0's dirty bit.                                     reused lookup.
R3   Tag SRAMs power up random and give a false hit or   serious   A 32-row tag walk after core reset, with the  test=core_reset, gate-level
     a dirty victim that was never written.                        host ports closed until it ends.              runs, bank pipeline model
R4   A write hit to a dirty victim one cycle behind its  serious   Requests younger than a miss are cancelled    bank pipeline model,
     miss is lost after the refill, and a read hit                 and replayed in order after the fill.         test=order, test=findings
     behind the miss answers first.
R5   With every unit gated, an APB read or a dirty       serious   Root gates open for reset, wake or busy.      test=wake, test=core_reset
     victim is never sampled, and a gate closed at                 Senders wake a cycle ahead, and
     power-up blocks its reset.                                    synchronizers sit ahead of the gate.
R6   A core reset during an APB read loses the           serious   Transfers in flight or started in core reset  test=core_reset,
     acknowledge, and board reads from before the reset            end with PSLVERR. The controller resets with  test=apb_reset
     return beats taken as new.                                    core_rst_n.
R7   The stream-pointer budget of 836 ps holds no        serious   Two paths, the add and decode into a          sign-off timing of cfc_codec
     clock-to-q or setup and shares its cycle with the             replicated pointer, and the pointer through   at 869.6 ps
     shifter.                                                      the shifter.
R8   The tag SRAM to data SRAM path leaves 465 ps at     serious   The way is registered after the compare, and  sign-off timing of cfc_bank at
     1.15 GHz with 40 ps of skew.                                  both SRAMs share one leaf level.              869.6 ps
R9   LANES = 6 gives 16/6 fill cycles, which is not      minor     LANES is 8 or 4. At 4 the lanes select        test=classes at the LANES read
     whole.                                                        deltas by byte offset.                        from ID
R10  The 18-bit slot caps the store at 32 MB, and an     minor     A stated limit. SLOT_LIMIT resets to 0x3FFFF  test=slots
     exhausted allocator stops writebacks.                         and STATUS reports the wait.
R11  A path between two partitions with no top register  minor     Every bundle passes a top channel register,   sign-off timing of grumium_cfc
     gets 40% of the period on each side.                          so each partition pin leaves 70% outside.
R12  The codec outline gave 49% utilization on the       minor     Codec 87.3 x 208.4 um core at 53.8%. Both     floorplan check in CI
     bank's cell-area basis.                                       outlines come from the first synthesis.
===  ==================================================  ========  ============================================  ==============================

2 Second review
===============

A second review of the fixed plan found the cases below. S3 is left open as a
stated capacity limit, given in the Grumium-CFC Integration Notes, section 6.

===  ==================================================  ========  ============================================  ==============================
ID   Failing case                                        Severity  Fix or reason for none                        Covered by
===  ==================================================  ========  ============================================  ==============================
S1   A core reset restarts NEXT_SLOT at 1 while board    serious   A core reset discards the frame store. Host   test=core_reset
     DRAM keeps the old index table, so a new frame                ports open only with CTRL.ENABLE, after
     takes a slot that an old entry names.                         CTRL.CLEAR has cleared the table.
S2   Accepted was read both as leaving for the channel   serious   Accepted means the handshake at the top       message model, test=random
     register and as the port handshake, so a refetch              port, and a dependent read is issued a cycle  (both seeds), test=findings
     could overtake its own writeback.                             later.
S3   Slots are never freed, so after 2^18 - 1 distinct   serious   Open. The capacity stands as a stated limit   test=slots (the wait only)
     nonzero frames every writeback that needs a slot              that SLOT_WAIT reports. No free list is
     waits.                                                        built.
S4   With no minimum reset length, a short core reset    serious   Minimum lengths of 8 and 4 apb_clk periods,   test=core_reset,
     is missed by the APB side and corrupts a transfer             and a bridge that idles until both sides are  test=apb_reset
     in flight.                                                    clear.
S5   The stream-pointer budget of 690 ps left out 40 ps  serious   At most 650 ps for each of the two paths at   sign-off timing of cfc_codec
     of skew.                                                      869.6 ps, before netlist freeze.              at 869.6 ps
===  ==================================================  ========  ============================================  ==============================

The timing rows of both reviews are covered by sign-off timing, which has not
yet run on the routed levels or at 869.6 ps.

3 Changes during design
=======================

The design departs from the plan in C1 to C4, each for the case given. C5 is
a fault of the RTL that was found and fixed during design.

===  ==================================================  ========  ============================================  ==============================
ID   Failing case                                        Severity  Fix or reason for none                        Covered by
===  ==================================================  ========  ============================================  ==============================
C1   The host holds rsp_ready low while four banks       serious   8 response slots per port, taken at           test=random (both seeds)
     answer in one cycle, and a merge with one skid                admission. Responses leave in request order.
     register cannot hold them.
C2   The plan fed the tag SRAM address across the bank   minor     The bank registers its inputs before the tag  test=workload
     pin from the top channel register, against the                read. The response slots are the only top     (hit_latency_cycles)
     registered-input rule.                                        register on the return path, so the hit
                                                                   latency is 7 of 10.
C3   With a register each way between crossbar and       serious   8 credits per bank in the crossbar, one       test=random (both seeds)
     bank, a bank's ready arrives two cycles late and              returned per freed queue entry.
     requests enter a full queue.
C4   S1 and S4 need a start-up sequence and defined      serious   CTRL.ENABLE, CTRL.CLEAR, CLEAR_BEATS,         test=core_reset,
     reset lengths.                                                NEXT_SLOT restart at 1, minimum reset         test=apb_reset
                                                                   lengths.
C5   The held-row tag write, a variable part-select      serious   Whole-entry selects. Found by the mutants     mutants check of sign-off
     into an array element, was read by synthesis as               check, which first runs every bench run on
     clearing the other way of the row, so the netlist             the RTL as synthesis reads it.
     lost dirty bits while RTL simulation passed.
===  ==================================================  ========  ============================================  ==============================

4 Review of the registered crossbar decisions
=============================================

Sign-off timing of the routed top (run layout-12) failed on two paths that
each put a decision and a 200 um wire in one cycle: the crossbar's
arbitration into the payload select and load of a far bank's request
channel register (-117.0 ps at SS), and a far bank's brsp_valid and brsp_tag
into the write select of every response slot (-102.0 ps). The change that
registers the crossbar's decisions one edge ahead and ties each slot to the
bank of its request (section 4 of the Grumium-CFC Specification) was
reviewed before its RTL by working the cases below through it: credits,
backpressure with all slots reserved, the first cycle after each reset, two
ports on one bank, a request taken while a root gate is shut, and scan
shift followed by a reset. The changed port and crossbar were then run
side by side with the previous ones on equal stimulus, six seeds of 60,000
cycles each with random resets and scan shifts, and every port output and
bank request matched in every cycle.

===  ==================================================  ========  ============================================  ==============================
ID   Failing case                                        Severity  Fix or reason for none                        Covered by
===  ==================================================  ========  ============================================  ==============================
V1   A slot's bank register written at admission on      serious   The register has a clock gate of its own,     test=wake (a read and a full
     the port's root-gated clock misses the first                  whose enable holds the take, so it is         write hit into an idle port,
     request taken by an idle port, whose gate is shut             written while the port's root gate is shut.   from each port to each bank,
     at that edge. The slot never takes its response,                                                            each in exactly 7 cycles),
     and the port deadlocks.                                                                                     test=core_reset (each port's
                                                                                                                 first request at its first
                                                                                                                 open edge after the walks)
V2   The crossbar's check of its registered decisions    minor     The check starts once reset has been high at  test=core_reset from a random
     against those of the heads fires on random start              two edges running, and scan_en stops it       start (seed 2). The scan case
     values before the first reset, and on shifted                 until the next reset.                         is not covered, because the
     values after a scan shift until the next reset.                                                             RTL has no chains to shift
                                                                                                                 and the netlists no check.
===  ==================================================  ========  ============================================  ==============================

The same review covered two later changes: a copy of the distributed reset
register of its own for the unit root gates, and the crossbar's grants
registered with its decisions. It worked through a core reset, an APB reset
and both from random power-up values, scan shift, and a request taken while
the crossbar's gate is shut, and ran the changed port and crossbar side by
side with the previous ones (four seeds of 60,000 cycles, every port output
matched). It found no fault in the cycle behaviour.

===  ==================================================  ========  ============================================  ==============================
ID   Failing case                                        Severity  Fix or reason for none                        Covered by
===  ==================================================  ========  ============================================  ==============================
W1   Section 6 of the Grumium-CFC Specification still    minor     Section 6 gives the root gates' reset copy.   none (a document)
     gave the root gates' enable from the distributed
     reset alone.
===  ==================================================  ========  ============================================  ==============================

The port's slot wait gate, which stands on the free clock like the root
gates, now takes the port's own reset copy for its reset term, and the
crossbar's decision gate a copy of its own. Every such copy loads the
synchronized reset at every edge, so these changes leave the cycle behaviour
as it was; the runs of the top testbench pass on them. The board channel's
request valid, write valid and read-data ready now also take the
synchronized reset, so they fall one edge before the distributed reset
acts, as Interface section 6.1 requires; test=core_reset samples every port
pin at that edge.

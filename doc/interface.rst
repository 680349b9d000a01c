.. ----------------------------------------------------------------------------
.. interface.rst
.. Ports, protocols, registers and resets
.. ----------------------------------------------------------------------------

======================
Grumium-CFC Interface
======================

1 Ports
=======

Grumium-CFC connects to the emulation fabric through two host ports, to the
board DRAM controller through one read and one write channel, and to the
system through APB3. Directions are seen from the cache. The clock, reset and
scan ports are listed below.

============  ===  =====  ====================================================
Port          Dir  Width  Description
============  ===  =====  ====================================================
core_clk      in   1      core clock, 1.10 GHz (1.15 GHz after the ECO)
core_rst_n    in   1      core reset, active low, asynchronous at the pin
apb_clk       in   1      APB clock, 100 MHz, asynchronous to core_clk
apb_rst_n     in   1      APB reset, active low, asynchronous at the pin
scan_en       in   1      scan shift enable, 0 in functional mode
scan_in       in   9      chain inputs, chain 8 in apb_clk
scan_out      out  9      chain outputs, scan_out[8] tied low in the RTL
============  ===  =====  ====================================================

Each host port N (N = 0, 1) has the ports below, named hostN_req_valid and so
on. All of them are sampled or driven on core_clk.

==============  ===  =====  ==================================================
Port            Dir  Width  Description
==============  ===  =====  ==================================================
req_valid       in   1      request valid
req_ready       out  1      request can be taken
req_write       in   1      1 for a write, 0 for a read
req_addr        in   35     byte address
req_wdata       in   256    write data, byte k in bits [8k+7:8k]
req_be          in   32     byte enables of a write, bit k for byte k
req_id          in   8      returned with the response
rsp_valid       out  1      response valid
rsp_ready       in   1      response can be taken
rsp_write       out  1      req_write of the request
rsp_rdata       out  256    read data, all zeros for a write
rsp_id          out  8      req_id of the request
==============  ===  =====  ==================================================

The board DRAM channel has the ports below, all on core_clk. Addresses count
32-byte beats.

==================  ===  =====  ==============================================
Port                Dir  Width  Description
==================  ===  =====  ==============================================
dram_rd_req_valid   out  1      read request valid
dram_rd_req_ready   in   1      read request can be taken
dram_rd_req_addr    out  29     first beat address
dram_rd_req_len     out  2      number of beats minus 1
dram_rd_data_valid  in   1      read beat valid
dram_rd_data_ready  out  1      read beat can be taken, high outside reset
dram_rd_data        in   256    read beat
dram_rd_data_last   in   1      last beat of a request
dram_wr_valid       out  1      write beat valid
dram_wr_ready       in   1      write beat can be taken
dram_wr_addr        out  29     beat address
dram_wr_data        out  256    write beat
dram_wr_strb        out  32     byte strobes, bit k for byte k
==================  ===  =====  ==============================================

The APB3 ports run in apb_clk.

============  ===  =====  ====================================================
Port          Dir  Width  Description
============  ===  =====  ====================================================
apb_psel      in   1      select
apb_penable   in   1      access phase
apb_pwrite    in   1      1 for a write
apb_paddr     in   12     byte address of a 32-bit register, [1:0] ignored
apb_pwdata    in   32     write data
apb_prdata    out  32     read data, 0 for a write and on an error
apb_pready    out  1      transfer ends, high for one cycle
apb_pslverr   out  1      transfer ends with an error, valid with apb_pready
============  ===  =====  ====================================================

2 Host ports
============

A request is taken at a rising core_clk edge with req_valid and req_ready both
high. req_ready never depends on req_valid in the same cycle, and the host must
hold the request unchanged while req_valid is high and req_ready low. The host
may lower req_valid before its request is taken. Each port can take one
request per cycle. The address is split as follows.

========  ===============================================
Bits      Field
========  ===============================================
A[4:0]    byte in the 256-bit word, ignored
A[6:5]    256-bit word in the 128-byte frame
A[8:7]    bank
A[13:9]   set
A[34:14]  tag
========  ===============================================

The frame number F is A[34:7]. A read ignores req_be. A write with every
enable set writes the word, and any other pattern, all zeros included, is a
partial write done by read-modify-write. Every write marks its frame dirty. A
read of a frame that was never written and whose index entry has class 0 or
slot 0 returns zeros.

Each request gets exactly one response, and the responses of a port leave in
that port's request order. rsp_valid stays high, with the response unchanged,
until rsp_ready is high at a rising edge. rsp_write, rsp_id and rsp_rdata are
valid only while rsp_valid is high. Each port has 8 response slots. A
slot is taken with the request and freed when its response is taken. A slot
freed by a response taken at an edge can take a new request at the same edge,
because rsp_ready reaches req_ready within the cycle.

Each port holds one request at a time in its head register until the crossbar
sends it to its bank. A new request is taken only in a cycle in which the head
is empty or is being sent, so a head that waits for its bank also holds back
the port's later requests to other banks. req_ready is low in each of these
cases:

- the core logic is in reset, from the third core_clk edge after core_rst_n
  falls until the reset has passed out of the synchronizer again
- the banks' tag walks or the index walk after reset have not ended
  (STATUS.INIT_BUSY)
- CTRL.ENABLE is 0, or an index-table clear with its index-cache walk runs
  (STATUS.CLEAR_BUSY)
- all 8 response slots of the port are in use and no response is taken in
  the cycle
- the head request is not sent in the cycle, because its bank has no credit
  left or the other port's head wins that bank

3 Board DRAM channel
====================

A read request (address, len) is taken with dram_rd_req_valid and
dram_rd_req_ready. The controller returns len + 1 beats in request order, each
taken with dram_rd_data_valid and dram_rd_data_ready, and marks the last beat of
each request with dram_rd_data_last. Beats may be spaced by idle cycles. The
cache keeps dram_rd_data_ready high except in reset, holds at most four read
requests outstanding, and ignores a beat while it has none outstanding. A
write moves one beat per handshake of dram_wr_valid and dram_wr_ready, with
its own address and byte strobes. The cache holds every valid with its fields
unchanged until taken, and offers its next read request or write beat no
earlier than the second cycle after the handshake of the one before.

A write is accepted in the cycle in which dram_wr_valid and dram_wr_ready are
both high at the top port. The controller must complete a read after every
write that it accepted earlier. A read that depends on a write is issued by
the cache in a later cycle than that write's acceptance. The transfers issued
by the cache are listed below, with F the frame and s its slot.

============  =======  ===================================  ======================================
Transfer      Channel  Beat address                         Beats and strobes
============  =======  ===================================  ======================================
index read    read     INDEX_BASE + F[27:3]                 1
frame read    read     STORE_BASE + 4s                      1 to 4 by class
frame write   write    STORE_BASE + 4s + b, b = 0 to 3      1 to 4 by class, every strobe set
index write   write    INDEX_BASE + F[27:3]                 1, strobes 4'hF << 4*F[2:0]
clear write   write    INDEX_BASE + n, n < CLEAR_BEATS      1 each, zero data, every strobe set
============  =======  ===================================  ======================================

An index write carries the 32-bit entry in bytes 4*F[2:0] to 4*F[2:0]+3 and
zeros in the other bytes. A writeback writes its frame beats in order and then
its index beat, and it is accepted when its last frame beat and its index beat
are both accepted. The index entry and the frame formats are given in the
Grumium-CFC Specification, section 3.

4 Registers
===========

4.1 Register map
----------------

The registers are 32 bits wide at word-aligned byte offsets, and the decode
uses apb_paddr[11:2]. The register file is in the core domain. The map is
given below, with the reset value that a read returns after a core reset.

============  ============  ======  ===========
Offset        Name          Access  Reset
============  ============  ======  ===========
0x000         ID            RO      0x43464308
0x004         CTRL          RW      0x00000000
0x008         STATUS        RO      0x00000002
0x00C         INDEX_BASE    RW      0x00000000
0x010         STORE_BASE    RW      0x00000000
0x014         SLOT_LIMIT    RW      0x0003FFFF
0x018         NEXT_SLOT     RO      0x00000001
0x01C         CLEAR_BEATS   RW      0x02000000
0x020-0xFFC   none          none    none
============  ============  ======  ===========

The fields are listed below. Bits not listed read 0 and ignore writes. A
write to a read-only register is ignored and ends without an error.

===========  =======  ===========  ======  =========  =========================================================
Register     Bits     Field        Access  Reset      Behaviour
===========  =======  ===========  ======  =========  =========================================================
ID           [31:8]   CFC          RO      0x434643   the characters CFC
ID           [7:0]    LANES        RO      0x08       decompressor lanes, 8 or 4
CTRL         [0]      ENABLE       RW      0          opens the host ports once the walks have ended
CTRL         [1]      CLEAR        W       0          a 1 starts an index-table clear when ENABLE reads 0
                                                      before the write and no clear runs, and reads 0
STATUS       [0]      READY        RO      0          host ports open (walks ended, ENABLE 1, no clear)
STATUS       [1]      INIT_BUSY    RO      1          a bank's tag walk or the index walk after core reset runs
STATUS       [2]      CLEAR_BUSY   RO      0          the index-table clear or its index-cache walk runs
STATUS       [3]      SLOT_WAIT    RO      0          a writeback waits for a slot above SLOT_LIMIT
INDEX_BASE   [28:0]   INDEX_BASE   RW      0          beat address of the index table
STORE_BASE   [28:0]   STORE_BASE   RW      0          beat address of the frame store
SLOT_LIMIT   [17:0]   SLOT_LIMIT   RW      0x3FFFF    highest slot to allocate
NEXT_SLOT    [17:0]   NEXT_SLOT    RO      0x00001    next slot to allocate, 0 once slot 0x3FFFF is taken
CLEAR_BEATS  [25:0]   CLEAR_BEATS  RW      0x2000000  index beats that a clear writes
===========  =======  ===========  ======  =========  =========================================================

A clear writes CLEAR_BEATS zero beats from INDEX_BASE and walks the index
cache again. CLEAR is written only in the start-up sequence after a core
reset. A write of 0x3 with ENABLE at 0 starts the clear and sets ENABLE,
and the host ports open when CLEAR_BUSY falls. A CLEAR written during the
walks after core reset is taken, and it restarts the index-cache walk as the
clear's walk. STATUS reads 0x2 during the walks after core reset and 0x0 after
them. Once NEXT_SLOT reads 0, the next writeback that needs a slot waits, and
every writeback behind it, with SLOT_WAIT set.

4.2 Transfers
-------------

The slave starts a transfer in its access phase (apb_psel and apb_penable
high). The APB side then hands the transfer to the core side through a toggle
and a two-stage synchronizer each way. apb_pready rises one apb_clk cycle
after the synchronized acknowledge matches the request, if the core side is
still seen up in that cycle. The register is read or written at one core_clk
edge before apb_pready rises. apb_pready is high for one cycle, and apb_prdata
and apb_pslverr are valid only in that cycle. Without resets a transfer takes
6 apb_clk cycles from its setup edge to the edge that samples apb_pready high,
as the testbench measures it at 1.10 GHz (test=core_reset).

Transfers end as follows.

==========================================  ===================================================
Transfer                                    Outcome
==========================================  ===================================================
read of a mapped offset                     apb_prdata holds the register, apb_pslverr 0
write of a mapped offset                    register written, apb_prdata 0, apb_pslverr 0
read or write of an unmapped offset         apb_pslverr 1, apb_prdata 0, nothing written
any transfer while the core is in reset     apb_pslverr 1, apb_prdata 0 (section 6.1)
any transfer while a side leaves reset      waits with apb_pready low (section 6.1)
==========================================  ===================================================

INDEX_BASE and STORE_BASE are written only with ENABLE at 0 and no traffic, as
section 5.3 gives. The register file is reset by core reset only.

5 Requests that meet
====================

5.1 Host requests
-----------------

Requests to one bank are served in the order in which the crossbar sends them.
Each case in which host requests meet on one address or resource is listed
below with its outcome. Two requests of different ports are in flight together
when both have been taken and neither response has been taken.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Both ports to different banks in one cycle
     - Both are sent in that cycle.
   * - Both ports to one bank in one cycle
     - A round-robin pointer per bank picks the winner. It starts at port 0
       after reset, and after every send to the bank it points at the port
       that did not send. The other head is sent in a later cycle and its
       port takes no new request meanwhile.
   * - Both ports to one address, in flight together
     - The RTL serves them in the order in which they reach the bank. That
       order depends on both ports' traffic, so a testbench must accept
       either serial order, and every response agrees with one of them.
   * - One port, several requests to one address
     - Served in request order. A read returns the data of every earlier
       write.
   * - A hit behind a miss, other bank
     - The hit is served at once. Its response leaves after the miss's
       response if the miss came earlier on the same port. A port whose head
       waits for a credit of the missed bank (8 requests queued there) holds
       back its hits to other banks.
   * - A hit behind a miss, same bank, other frame
     - The bank blocks. The missed request and every younger one are
       replayed in order after the fill.
   * - A hit behind a miss to the same frame
     - The request is cancelled with every other request behind the miss and
       replayed in order after the fill, where it hits the filled frame. A
       read returns the frame with every earlier write of the queue applied.
   * - A write during the fill of its frame
     - The bank issues nothing from the miss to the last fill part. The
       write waits in the queue and is replayed after the last part, so it
       is applied over the filled data and never overwritten by it.
   * - A request to the victim frame of a fill (its writeback running)
     - The victim's way is invalidated at the miss, so the request misses
       after the replay. Its miss waits until the last frame beat and the
       index beat of the writeback are accepted, then reads the written-back
       frame, and a write is applied over it.
   * - Misses in two or more banks
     - cfc_miss serves one miss at a time and picks the waiting banks in
       round-robin order, so the later miss waits. It picks the first waiting
       bank at or after a pointer that starts at bank 0 after reset and moves
       to the bank after each one picked. Hits go on in every bank, and up to
       two writebacks overlap with the misses.
   * - A miss to a frame whose writeback is not yet accepted
     - The miss waits until the last frame beat and the index beat of the
       writeback are accepted, and reads in a later cycle. Two writebacks of
       one frame therefore never overlap.
   * - A miss with a dirty victim while both writeback buffers are busy
     - The miss waits for a free writeback buffer, and every later miss, in
       any bank, waits behind it.
   * - A write to a clean frame
     - The dirty bit is written in the tag row two cycles after the write is
       issued, and the other way in that row keeps its bits. A request that would issue in that cycle
       (the second behind the write, when they are back to back) waits one
       cycle, unless it is to the set of the request just ahead of it, whose
       tag row it reuses.
   * - Writes to two ways of one tag row, back to back
     - Both dirty bits are kept, because each row write takes the newest row.
   * - A partial write
     - Read-modify-write, one cycle longer than a full write.
   * - NEXT_SLOT exceeds SLOT_LIMIT
     - The writeback waits with SLOT_WAIT set until SLOT_LIMIT is raised, and
       the other buffer's writeback waits behind it, whether it needs a slot
       or not. A miss that needs a writeback buffer or is to a waiting frame
       waits too, and every later miss, in any bank, waits behind it. Hits
       go on.
   * - rsp_ready held low
     - Responses stay in the port's 8 slots, and req_ready falls when all 8
       are in use. The other port goes on.
   * - Two frames in one index-cache row
     - The later lookup reads the table beat, which holds every accepted
       writeback.

5.2 Board channel and index cache
---------------------------------

The cache's own transfers meet on the board ports and the index cache as
follows.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - An index read and a frame read ready in one cycle
     - The index read is issued first.
   * - A miss's index read and a writeback's table read in one cycle
     - The miss's read is issued first.
   * - A miss's and a writeback's index-cache access in one cycle
     - The writeback's goes first, so that its buffer is freed. One lookup
       is in flight at a time.
   * - A writeback and the index-table clear
     - The clear writes a beat only while no writeback job is waiting or
       running, so a writeback's beats are never split by clear beats.
   * - A read and a write taken in one cycle
     - The controller may serve them in either order. No read of the cache
       depends on a write accepted in the same cycle.
   * - dram_rd_req_ready, dram_wr_ready low or read data late
     - Misses, writebacks and the clear wait. Hits go on and nothing is lost.

5.3 Register writes during traffic
----------------------------------

A register write takes effect at the core_clk edge that writes it. Its effect
on traffic that is already running is given below.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Write
     - Outcome
   * - ENABLE from 1 to 0
     - req_ready and STATUS.READY fall after the third core_clk edge that
       follows the write. Requests taken up to then are served in full.
   * - ENABLE from 0 to 1
     - The ports open after the third core_clk edge that follows the write,
       once the walks have ended and no clear runs.
   * - CLEAR while ENABLE reads 1 or a clear runs
     - Ignored. The ENABLE bit of the same write is taken.
   * - INDEX_BASE or STORE_BASE
     - Each board address is computed from the register when its miss,
       writeback or clear computes it, so a change with traffic in flight
       mixes the old and new bases. Software changes them only with ENABLE
       at 0 and no traffic.
   * - SLOT_LIMIT
     - Compared with NEXT_SLOT in every cycle. Raised to NEXT_SLOT or above,
       it releases a waiting writeback at the next edge. Lowered below it, the
       next writeback that needs a slot waits, and every writeback behind
       it. Slots already taken are kept.
   * - CLEAR_BEATS
     - Read when a clear starts. A write during a clear applies to the next
       clear.
   * - Read of STATUS or NEXT_SLOT
     - Returns the value at the core_clk edge of the read, which may have
       changed by the time apb_pready rises.

6 Resets
========

6.1 Behaviour
-------------

Each reset pin passes a two-stage synchronizer in its own domain, and the root
clock gates of the core units open for reset. The logic behind a pin is in
reset by the fourth rising edge of its clock after the pin falls, counting the
first edge that samples it low, and no port takes a transfer while that logic
is in reset. The top distributes its core reset from one register behind its
synchronizer and resets at the fourth edge. Each bank and the codec
synchronize the raw core_rst_n at their own pins and reset at the third edge.
The APB side has no root gate and resets at the third apb_clk edge. The
outcome of each reset is given below.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Outcome
   * - core_rst_n
     - Every core register resets, the register file included. The cache is
       cleared and every dirty frame is dropped. Requests whose response has
       not been taken by the third edge get no response. The frame store is
       discarded and NEXT_SLOT restarts at 1, so software clears the index
       table with CTRL.CLEAR before ENABLE. req_ready, rsp_valid,
       dram_rd_req_valid, dram_wr_valid and dram_rd_data_ready fall after
       the third core_clk edge of the reset, so they are low when sampled at
       the fourth edge, the first edge that resets the top. A request taken at the first three edges is dropped with the
       others and gets no response, and a response taken at those edges is
       delivered. The APB domain runs on.
   * - apb_rst_n
     - The APB side of the bridge resets, with apb_pready and apb_pslverr
       low, and takes no transfer. A transfer in flight is abandoned. The
       core side drops it, but a write that the core side has already done
       stays done. After the reset the first transfer waits with apb_pready
       low until both sides of the bridge are up. The registers, the cache
       and host traffic run on.
   * - both
     - Each has its own outcome. A transfer in flight is abandoned as for
       apb_rst_n. After both are released the first transfer waits with
       apb_pready low until both sides of the bridge are up, and the cache
       runs its walks as after core_rst_n.

An APB transfer ends as follows around a core reset alone:

- A core reset that falls before the second apb_clk edge after a transfer's
  setup edge makes it end with apb_pslverr and apb_prdata 0. A later one may
  let it complete normally, because the core side has already done the
  access.
- The APB side sees core_rst_n through a two-stage synchronizer, 2 to 3
  apb_clk edges after each change. A transfer started during the core reset
  ends with apb_pslverr as soon as the APB side sees the reset, and so may a
  transfer started within 3 apb_clk cycles after core_rst_n rises.
- After the reset ends, the first transfer waits with apb_pready low until
  the core side is up again, and then completes normally.

After core reset every bank writes zero to its 32 tag rows (32 cycles) and the
index cache writes its 2048 rows invalid (2048 cycles). The host ports stay
closed until both walks have ended and ENABLE is 1. The board DRAM controller
must reset its channel with core_rst_n, because the cache keeps no record of
reads issued before the reset.

6.2 Minimum lengths
-------------------

core_rst_n must stay low for at least 8 apb_clk periods (80 ns), and apb_rst_n
for at least 4 apb_clk periods (40 ns), with both clocks running. The bridge
holds each side idle until both sides have cleared their handshake state after
either reset. The core reset must last until the APB side has seen it and
ended any transfer in flight, which is the chain below. Four core_clk cycles
(3.6 ns at 1.10 GHz) fit in one apb_clk period.

==================================================================  ===========  =======
Step of a core reset                                                Time         apb_clk
==================================================================  ===========  =======
core_rst_n through two stages, first gated edge resets the core     4 core_clk   1
core reset state sampled in apb_clk and through two stages          3 apb_clk    3
APB side ends the transfer with apb_pslverr and clears its state    1 apb_clk    1
cleared state registered and back through two core_clk stages       4 core_clk   1
total needed                                                                     6
specified minimum, two periods of margin                                         8
==================================================================  ===========  =======

The APB reset only has to clear the APB side. The core side learns of it later
through its own synchronizer, and the bridge keeps both sides idle meanwhile.

==================================================================  ===========  =======
Step of an APB reset                                                Time         apb_clk
==================================================================  ===========  =======
apb_rst_n through two synchronizer stages, sampling included        3 apb_clk    3
first edge with the synchronized reset resets the APB side          1 apb_clk    1
total and specified minimum                                                      4
==================================================================  ===========  =======

The walks after core reset are not part of the reset pulse, because the host
ports stay closed until they end.

6.3 Synchronizers
-----------------

Every reset pin and every control signal that crosses between the clock
domains passes one of the two-stage synchronizers below (cfc_sync).

=========================  ========  ===============  ==============  ==========================================
Instance                   Clock     Input            Reset value     Output used for
=========================  ========  ===============  ==============  ==========================================
u_sync_core_reset          core_clk  ~core_rst_n      none            distributed reset, root gates' copy,
                                                                      each port's own reset register
u_bankN.u_reset_sync       core_clk  ~core_rst_n      none            the bank's reset
u_codec.u_reset_sync       core_clk  ~core_rst_n      none            the codec's reset
u_sync_apb_reset           apb_clk   ~apb_rst_n       none            the APB side's reset
u_apb.u_sync_core_rst      apb_clk   ~core_rst_n      0 (APB reset)   APB side ends transfers in core reset
u_apb.u_sync_core_up       apb_clk   core side up     0 (APB reset)   APB side waits until the core side is up
u_apb.u_sync_ack           apb_clk   ack toggle       0 (APB reset)   transfer done on the core side
u_apb.u_sync_apb_rst       core_clk  ~apb_rst_n       1 (core reset)  core side drops a transfer in APB reset
u_apb.u_sync_apb_up        core_clk  APB side up      0 (core reset)  core side waits until the APB side is up
u_apb.u_sync_req           core_clk  request toggle   0 (core reset)  new transfer on the APB side
=========================  ========  ===============  ==============  ==========================================

The transfer's address, write data and direction are held on the APB side
until the acknowledge and are loaded by the core side only once the
synchronized request toggle has been seen in two cycles. The read data and
error flag are held by the core side after its acknowledge toggle.

7 Latencies
===========

The intervals below hold at LANES = 8 without contention. Each is counted in
core_clk edges, from the edge at which the first signal is sampled high to the
first edge at which its receiver samples the second signal high, or at which
the named write is done.

===============================================================  =====
Interval                                                         Edges
===============================================================  =====
host request edge to breq_valid at the bank pin                  2
breq_valid to brsp_valid at the bank pins, read hit              5
brsp_valid at the bank pin to hostN_rsp_valid                    1
dram_rd_data_last taken to stage_valid at the codec pin          1
stage_valid to the beat written in fill staging                  1
last stage_valid to dec_valid at the codec pins                  3
dec_valid to fill_wake at the codec pins                         4
dec_valid to the first fill_valid at the codec pins              5
fill_valid at the codec pin to fill_valid at the bank pin        1
first fill part at the bank pin to the first data SRAM write     1
last fill part at the bank pin to brsp_valid of the replay       5
===============================================================  =====

The beat is written into fill staging 2 to 3 edges after stage_valid when a
staging read holds the SRAM.

The testbench counts the hit latency from the request edge to the first edge
at which it samples rsp_valid high, less one, which is 2 + 5 + 1 - 1 = 7
cycles. The fill latency is counted from the staging write of the last beat
(the staged frame) to the first bank data write, 2 + 5 + 1 + 1 = 9 cycles. The
testbench takes it from the SRAM models, which record the core_clk cycle of
every write at the macro pins, as the cycles from a fill's last write into the
codec's fill staging SRAMs to its first write into the bank's data SRAMs, and
counts the fill cycles per frame from that first data SRAM write to the fill's
last, both included, which is 16/LANES.

8 Partition ports
=================

8.1 cfc_bank
------------

Every input of cfc_bank is captured by a flip-flop inside the pin and every
output comes from a flip-flop. The west ports face the crossbar and the east
ports the codec and cfc_miss, each through one top channel register, and the
south ports face the top's centre channel. The bank has the ports below.

==============  ===  ========  ====  =====================================================
Port            Dir  Width     Edge  Description
==============  ===  ========  ====  =====================================================
core_clk        in   1         S     core clock
core_rst_n      in   1         S     raw core reset, synchronized inside in two stages
scan_en         in   1         S     scan shift enable
scan_in         in   8         S     chain inputs
scan_out        out  8         S     chain outputs, stitched in layout (0 in the RTL)
breq_wake       in   1         W     high in the cycle before every cycle with breq_valid,
                                     and may stay high while work is pending
breq_valid      in   1         W     request
breq_write      in   1         W     write
breq_addr       in   28        W     {tag[20:0], set[4:0], word[1:0]}
breq_wdata      in   256       W     write data
breq_be         in   32        W     byte enables
breq_tag        in   4         W     {port, response slot}
breq_credit     out  1         W     one pulse per freed queue entry (8 credits at reset)
bank_ready      out  1         W     tag walk done, nothing is sent before it
brsp_valid      out  1         W     response, one per request in bank order, no stall
brsp_tag        out  4         W     breq_tag of the request
brsp_rdata      out  256       W     read data, 0 for a write
miss_valid      out  1         E     one pulse per miss
miss_frame      out  26        E     {tag, set} of the missing frame
miss_wb         out  1         E     the victim is valid and dirty and follows vict_go
miss_wb_frame   out  26        E     {tag, set} of the victim
vict_go         in   1         E     pulse: send the victim now
vict_valid      out  1         E     four consecutive cycles, 256-bit words 0 to 3
vict_data       out  256       E     victim word
fill_wake       in   1         E     one cycle before the first fill_valid
fill_valid      in   1         E     FILL_PARTS consecutive cycles
fill_data       in   LANES*64  E     part p holds words p*LANES to p*LANES+LANES-1,
                                     word i at bits [64*(i mod LANES) +: 64]
==============  ===  ========  ====  =====================================================

The bank's queue loads its free entry from the request pins only in a cycle
that follows a cycle with breq_wake high. A request without the wake ahead of
it moves the write pointer over an entry that keeps its old contents, and a
simulation check in the queue fails it. A fill comes only after miss_valid and
after the last victim beat. The top adds the bank number to miss_frame and
miss_wb_frame.

8.2 cfc_codec
-------------

The codec's west ports face cfc_miss and the banks, and its north and south
ports cfc_dram, each through one top channel register. Its clock, reset and
scan ports stand on the west edge at the top's centre channel. The codec has
the ports below.

=================  ===  =========  ====  ================================================
Port               Dir  Width      Edge  Description
=================  ===  =========  ====  ================================================
core_clk           in   1          W     core clock
core_rst_n         in   1          W     raw core reset, synchronized inside in two stages
scan_en            in   1          W     scan shift enable
scan_in            in   8          W     chain inputs
scan_out           out  8          W     chain outputs, stitched in layout (0 in the RTL)
codec_wake         in   1          W     high in the cycle before any input valid if
                                         the codec may be idle
vict_valid         in   1          W     four consecutive victim beats
vict_buf           in   1          W     writeback buffer of the victim
vict_data          in   256        W     victim beat
comp_valid         out  1          W     pulse: buffer comp_buf is packed
comp_buf           out  1          W     writeback buffer
comp_class         out  3          W     class chosen
dec_valid          in   1          W     pulse: expand fill buffer dec_buf
dec_buf            in   1          W     fill buffer
dec_class          in   3          W     class (0: no staging read)
dec_bank           in   2          W     bank to fill
dec_done           out  1          W     pulse: last staging read of dec_done_buf done
dec_done_buf       out  1          W     fill buffer now free
fill_wake          out  1          W     one cycle before the first fill_valid
fill_valid         out  1          W     FILL_PARTS consecutive cycles
fill_bank          out  2          W     bank to fill
fill_data          out  LANES*64   W     format of section 8.1
stage_valid        in   1          S     write a board beat into a fill buffer
stage_buf          in   1          S     fill buffer
stage_beat         in   2          S     beat number
stage_data         in   256        S     board beat
wb_rd_valid        in   1          N     read a packed beat of a writeback buffer
wb_rd_buf          in   1          N     writeback buffer
wb_rd_beat         in   2          N     beat number
wb_rd_data_valid   out  1          N     the beat, a fixed time later (section 8.3)
wb_rd_data         out  256        N     packed beat
=================  ===  =========  ====  ================================================

The next dec_valid may follow dec_done. The four 64x256 SRAMs hold the two fill
buffers and the two writeback buffers, and a beat pair of a fill buffer reads
in one cycle. A staging read has priority over a board beat on a fill staging
SRAM, and the beat waits in one of two hold registers. A writeback buffer is
read out only after its comp_valid, so its packer and its read port never meet.

The victim beats pass one channel register per bank, and the top merges the
registered beats onto vict_valid and vict_data. vict_buf comes from its own
register, loaded with the beats, so the three pins change in the same cycle.

8.3 Partition intervals
-----------------------

The intervals below complete those of section 7 for the hardened partitions,
counted in the same way.

=================================================================  =================
Interval                                                           Edges
=================================================================  =================
core_rst_n sampled high to bank_ready, synchronizer and walk       34
breq_valid to miss_valid at the bank pins, lone request            4
vict_go to the first of 4 consecutive vict_valid at the bank pins  4
fourth vict_valid to comp_valid at the codec pins                  5 to 30
wb_rd_valid to wb_rd_data_valid at the codec pins                  3
=================================================================  =================

Counted from the rising edge of core_rst_n, bank_ready is first sampled high
at the 35th core_clk edge. The compressor takes 5 cycles for a victim of class
0 or 7, which needs no packing, and up to 30 for the others, which it packs
one item at a time.

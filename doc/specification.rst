.. ----------------------------------------------------------------------------
.. specification.rst
.. Design, floorplan, budgets and test plan
.. ----------------------------------------------------------------------------

==========================
Grumium-CFC Specification
==========================

1 Design
========

Grumium-CFC is a page cache for one board DRAM channel of an emulator compute
chip, which carries eight of them. It keeps the sparse memory of the design
under emulation compressed in board DRAM and serves two host ports from four
banks of 128 frames of 128 bytes. A missing frame is read, expanded by the
codec and written into its bank in 16/LANES cycles. A dirty victim is
compressed on its way back, and an all-zero frame fills without a board read.
The block is built in ASAP7 as a top level and two hardened partitions.

============  ============  ==================  ==============  ===============================  =====================
Level         Module        Instances           Cells           Macros                           Layers
============  ============  ==================  ==============  ===============================  =====================
grumium_cfc   grumium_cfc   top                 35,973 own      1 x fakeram7_2048x39 (index)     M1-M7, M8-M9 power
cfc_bank      cfc_bank      u_bank0 to u_bank3  15,664          8 x fakeram_256x64 (data),       M1-M5
                                                                2 x fakeram_32x46 (tags)
cfc_codec     cfc_codec     u_codec             22,826          4 x fakeram7_64x256 (staging)    M1-M5
============  ============  ==================  ==============  ===============================  =====================

LANES, the number of 64-bit decompressor lanes, is set in the package cfc_pkg
and never overridden at an instance. It takes 8 or 4, the values from four to
eight that divide a frame's 16 words evenly, and the design is built at 8. The
units below are one module each, with SRAMs, clock gates and synchronizers
behind the wrappers cfc_sram_*, cfc_clock_gate and cfc_sync.

=======  ========================  ======================================================================
Level    Unit                      Function
=======  ========================  ======================================================================
top      cfc_port (x2)             port registers, 8 response slots, each tied to its bank, in order
top      cfc_xbar                  routes by A[8:7], round-robin per bank, 8 credits, registered decisions
top      cfc_miss                  one miss at a time, index lookup, board reads, two writebacks
top      cfc_index                 2048x39 index cache and its walks after reset and clear
top      cfc_dram                  board read and write channels, index-table clear
top      cfc_apb                   APB3 slave in apb_clk, toggle bridge, register file in core_clk
bank     cfc_bank_*                queue, tag lookup, PLRU, data access, victim readout, fill, replay
codec    cfc_fill_stage            two 64x256 fill staging SRAMs
codec    cfc_decomp, cfc_align     header decode, stream pointer, 512-bit alignment shifter
codec    cfc_lane (x LANES)        bitmap select or base plus delta
codec    cfc_comp, cfc_wb_stage    class choice and packing, two 64x256 writeback SRAMs
=======  ========================  ======================================================================

A bank is four-way set associative by 32 sets. Replacement takes the
lowest-numbered invalid way, and otherwise the way named by a tree pseudo-LRU
of three bits per set (one for the halves, one within each half), which every
hit and fill points away from the way that it used. A bank is write-back and
blocking, and serves one miss at a time while the other banks go on serving
hits. Requests younger than a miss
are cancelled and replayed in order after the fill. The ports, registers and
protocols are given in the Grumium-CFC Interface.

2 Targets
=========

The targets below bind every level. Sign-off holds them in the limits files.

=========================  ========================================================================
Target                     Value
=========================  ========================================================================
Core clock                 1.10 GHz (909.1 ps), then 1.15 GHz (869.6 ps) by timing ECO
APB clock                  100 MHz, asynchronous to the core clock
Corners                    setup at SS, 0.63 V, 100 C with 5% OCV (10% on SRAMs), hold at SS and FF
Uncertainty                setup 3% of the period (27.3 ps, 26.1 ps), hold 8 ps
Modes                      func, and shift with scan_en = 1 and both clocks at 100 MHz
Port budgets outside       host 40% of the period, board DRAM 50%, APB 4 ns, scan 50%
Shift-mode budgets         every port 40% of 10 ns outside
Hit throughput             one read or full write hit per port per cycle, to distinct banks
Hit latency                at most 10 core cycles without contention
Fill latency               at most 11 cycles from staged frame to first bank write
Fill time                  16/LANES cycles per frame (2 at LANES = 8)
Skew                       at most 100 ps across the hierarchy
Vt mix                     SLVT at most 25% of cells at each level, LVT unrestricted
Idle power                 standard-cell power idle at most 14% of that under the workload
Static IR drop             2.5% per rail, 1.75% at the top and 0.75% in each partition
Utilization                bank 52%, codec 54%, top channels at most 12 um wide
ECO                        at most 5% of standard-cell instances per level, over all rounds
=========================  ========================================================================

Both revisions are delivered, because 1.15 GHz waits on the qualification of
the board DRAM channels at that rate. After netlist freeze, function, outlines,
pins, macros and the clock tree are frozen. ECO rounds on the routed databases
may resize, swap Vt, buffer and move cells, and each is proved equivalent and
signed off again. Port budgets scale with the period. Idle power is taken with
both clocks running and no requests, against the testbench's hit workload.

3 Addresses and formats
=======================

3.1 Bank memories
-----------------

The host address fields are given in the Grumium-CFC Interface, section 2.
256-bit word w of frame F = A[34:7] holds its 64-bit words 4w to 4w+3. Data
SRAM g of a bank (g = 0 to 7) holds word 8*A[6] + g of a frame in row {set,
way, A[6]}, so one fill part at LANES = 8 writes all eight. Tag SRAM t holds
ways 2t and 2t+1 of a set as {valid, dirty, tag} each. It has no write mask,
so every tag row write is built from the newest copy of the row with any
update still in the pipeline merged in.

3.2 Board DRAM regions
----------------------

Board DRAM is addressed in 32-byte beats (29 bits, 16 GB), and software sets
two regions. The index table at INDEX_BASE holds the 32-bit entry of frame F in
beat INDEX_BASE + F[27:3], bytes 4*F[2:0] to 4*F[2:0]+3, with the class in bits
31:29, the slot in bits 17:0 and other bits 0. The whole table is 2^25 beats,
the reset value of CLEAR_BEATS. The frame store at STORE_BASE gives slot s the
beats STORE_BASE + 4s to STORE_BASE + 4s + 3, of which a frame uses as many as
its class needs. Slot 0 is never allocated and means no slot, so the store
holds at most 2^18 - 1 frames (32 MB) per channel.

The index cache is a direct-mapped, write-through copy of the table in the
2048x39 SRAM, indexed by F[10:0]. Its entry is {valid, F[27:11], class, slot},
1 + 17 + 3 + 18 = 39 bits.

3.3 Frame classes
-----------------

A frame is stored as a byte stream, whose byte b is byte b mod 32 of beat b/32,
with 64-bit words little-endian. The class gives the format and the beats.

=======  ==============================================================  =======
Class    Stream                                                          Beats
=======  ==============================================================  =======
0        all-zero frame, nothing stored                                  0
1, 2, 3  base (bytes 0 to 7), then 16 signed deltas of 1, 2 or 4 bytes   1, 2, 3
4, 5, 6  16-bit map (bytes 0 to 1), bytes 2 to 7 zero, nonzero words     1, 2, 3
7        raw, word i at bytes 8i                                         4
=======  ==============================================================  =======

In classes 1 to 3, delta i (i = 0 to 15) of d bytes (d = 1, 2, 4) lies at byte
8 + d*i, and word i is base + sign_extend(delta i) modulo 2^64. The compressor
writes delta 0 as 0, but a reader adds it anyway. In classes 4 to 6, map bit i
is set where word i is nonzero, and the nonzero words follow in order from byte
8. Unused bytes of the last beat are written 0.

The compressor takes nz, the number of nonzero words, and nz_low, the number of
nonzero words among words 0 to 7. Its candidates are class 0 when nz = 0, class
1, 2 or 3 when every word minus word 0, as a signed 64-bit value, fits the
signed 1-, 2- or 4-byte range, class 4 when nz <= 3, class 5 when nz <= 7,
class 6 when nz <= 11 and 3 <= nz_low <= 7, and class 7 always. It picks the
candidate with the fewest beats, and the lowest class number among equal
beats. The reference model of the testbench makes exactly this choice.

Each half of a frame at LANES = 8 comes from a beat pair fixed by the class, so
the staging reads never wait for the map. The condition on nz_low keeps the
first half of a class-6 frame within beats 0 and 1.

=======  ===========  =====================================
Class    First half   Second half
=======  ===========  =====================================
1, 4     beat 0       beat 0
2, 5     beats 0, 1   beats 0, 1
3, 6     beats 0, 1   beats 1, 2 (base or map held)
7        beats 0, 1   beats 2, 3
=======  ===========  =====================================

3.4 Slots and index updates
---------------------------

A writeback of class 0 keeps the frame's slot (possibly 0) and writes no frame
beats. Any other class with slot 0 takes NEXT_SLOT, which then counts up. When
NEXT_SLOT exceeds SLOT_LIMIT the next writeback that needs a slot waits, and
every writeback behind it, with STATUS.SLOT_WAIT set until software raises
SLOT_LIMIT. Slots are never freed. Every writeback writes its
index entry to the index cache and, as one beat with four byte strobes, to the
table. A lookup that finds class 0 or slot 0 fills zeros without a board read.
A miss waits until any writeback of its frame is accepted and then reads a
cycle later, and the index cache holds a writeback's new entry before any
later lookup of that frame (section 9.4, M4 to M7). The board DRAM controller
completes a read after every write it accepted earlier (Grumium-CFC
Integration Notes, section 2).

4 Pipelines and latencies
=========================

The hit pipeline of a read without contention is given below. Edge 0 is the
core_clk edge that takes the request, and each row names what that edge loads.

====  =============================  ===========================================
Edge  Loaded                         Logic ahead of it
====  =============================  ===========================================
0     port input register            host request taken
1     bank request channel register  payload select by the registered winner
2     bank request queue             none
3     tag SRAM read                  row address from the queue head
4     way register                   compare against the SRAM row and held row
5     data SRAM read                 row {set, way, A[6]}
6     bank output register (brsp)    word select
7     response slot of the port      bank select held by the slot
====  =============================  ===========================================

The response slots are the only top register on the return path, so rsp_valid
rises after edge 7, and the hit latency is 7 cycles against the limit of 10
(test=workload). In the same run each port took a read or full write hit in
every cycle (100%).

The crossbar and the slots keep every decision off the wires to the far
banks, which run about 200 um. The crossbar registers each bank's send and
winner one edge ahead, from the next state of the port heads (valid and bank
after the coming edge) and of its credits and round-robin pointers, so the
payload select and the channel register load leave registers. It registers
each port's grant with them, because req_ready meets the grant at its last
gate. A slot records
the bank of its request when the request is taken and, until its response
arrives, loads that bank's response bus in every cycle, so brsp_valid and
brsp_tag from a far bank reach one match per slot and not the 256 data bits
of every slot. The slot's bank register has a clock gate of its own that
opens with the request, because an idle port's root gate is shut when its
first request is taken. Both changes leave the ports' behaviour unchanged,
cycle for cycle.

The way is registered after the compare because a netlist
frozen at 1.10 GHz must reach 1.15 GHz by sizing alone (section 8.3). A write
hit to a clean frame writes its dirty bit into the single-port tag SRAM. The
dirty bit is written in the tag row two cycles after the write is issued. A
request that would issue in that cycle (the second behind the write, when they
are back to back) waits one cycle, unless it is to the set of the request just
ahead of it, whose tag row it reuses. A partial write reads the word first and costs one more cycle.

A fill passes cfc_dram, cfc_miss, the codec and the bank, with the pin-to-pin
counts given in the Grumium-CFC Interface, section 7. Counted from the edge
that takes the last board beat, the beat is written into fill staging at edge 2
and dec_valid reaches the codec at edge 4. The codec reads the beat pairs fixed
by the class, aligns the window in 8-byte steps and computes the lanes, and at
LANES = 8 the bank writes the first part at edge 11 and the second at edge 12.
The fill latency, from the staging write of the last beat (the staged frame)
to the first bank data write, is 9 cycles against the limit of 11, with 2 fill
cycles per frame (test=workload). From the edge at which the codec takes
dec_valid it is 7 cycles. The stream pointer is a decoded and replicated
register, so its add and the shifter are separate paths. With the last part the
bank writes the tag (valid, clean), and it then replays the missed request and
every younger one in order.

5 Floorplan
===========

The top is about two and a half times as wide as it is tall, and data flow
from the host ports on the west edge to the board DRAM channels on the east
edge. The partitions stand in three columns, two of banks and one of the
codec, between a west region and an east region that hold the top's logic.

.. code-block:: text

    west                                                                       east
   +-------+--+----------------+--+----------------+--+-----------+--+---------+
   | host0 |cc| u_bank0 (R0)   |cc| u_bank1 (R0)   |cc|           |cc| index   |
   | port  |  | SRAM row north |  | SRAM row north |  |  u_codec  |  | SRAM    |
   |       |  +----------------+  +----------------+  |           |  | (MY)    |
   | xbar  |     centre channel, clock root (+)     |  |  staging  |  |         |
   |       |  +----------------+  +----------------+  |  SRAMs    |  | miss,   |
   | host1 |  | u_bank2 (MX)   |cc| u_bank3 (MX)   |cc|  east     |  | dram,   |
   | port  |  | SRAM row south |  | SRAM row south |  |           |  | apb     |
   +-------+--+----------------+--+----------------+--+-----------+--+---------+
    south edge: core_clk, core_rst_n, scan_* under (+), apb_* under the east region

The floorplan below is that of the flow as it stands, which run layout-15
(flow of commit 128ced4) built first. Coordinates are in um from the lower
left corner of the die. The top of run layout-12 had a west region of 40 um
and an east region of 37 um, with every column 6.048 um further west.

5.1 Partition outlines
----------------------

The bank's width is set by its row of eight data SRAMs (fakeram_256x64,
16.720 x 42.000 um). They stand in four mirrored pairs, each around an 8.0 um
pin channel, so the row takes 4 x (2 x 16.720 + 8.0) = 165.760 um, which
rounds up to 165.888 um on the 0.432 um grid (eight sites). The height comes
from 52% utilization on the synthesized area, with every flip-flop counted as
its scan flop and the taps estimated, rounded up to 2.16 um (eight rows),
and never below 97.2 um, the least height at which the codec's stack
fits two bank rows and the centre channel. It is 99.360 um. A margin of 1.080
um on every side gives the die.

The codec's die is as tall as two bank rows and the centre channel, 2 x
101.520 + 12.0 = 215.040 um, and its core of 215.040 - 2 x 1.080 = 212.880 um
ends on a whole row at 212.760 um. The width comes from 54% utilization on the
0.432 um grid, never below 64.8 um. The outlines are listed below.

=========  ======================  ======================  =======  ==================
Level      Core (W x H, um)        Die (W x H, um)         Margin   Utilization
=========  ======================  ======================  =======  ==================
cfc_bank   165.888 x 99.360        168.048 x 101.520       1.080    51.0% (target 52%)
cfc_codec  85.536 x 212.760        87.696 x 215.040        1.080    53.7% (target 54%)
=========  ======================  ======================  =======  ==================

5.2 Top outline and channels
----------------------------

The top's core margin is 2.160 um. Each column starts on the 0.432 um grid,
a multiple of the site and of the M1, M3 and M5 pitches, so that partition
pins on M5 stay on the top's tracks. Each column's west edge is rounded down
to that grid, so that no channel comes out wider than 12 um. The width is
built up from west to east as follows.

============================  ========  ==================  ================
Item                          Width     From x              To x
============================  ========  ==================  ================
core margin                   2.160     0                   2.160
west region                   46.000    2.160               48.160
channel                       11.888    48.160              60.048
u_bank0, u_bank2              168.048   60.048              228.096
channel                       11.664    228.096             239.760
u_bank1, u_bank3              168.048   239.760             407.808
channel                       11.664    407.808             419.472
u_codec                       87.696    419.472             507.168
channel                       11.664    507.168             518.832
east region                   31.104    518.832             549.936
core margin                   2.160     549.936             552.096
============================  ========  ==================  ================

The south bank row stands 24 nm above the core's foot, and the north row one
12 um channel above it rounded down to the 48 nm M4 pitch, so that the banks'
M4 pins land on the top's tracks in both orientations. The height is built up
as follows.

============================  ========  ==================  ================
Item                          Height    From y              To y
============================  ========  ==================  ================
core margin and M4 offset     2.184     0                   2.184
u_bank2, u_bank3              101.520   2.184               103.704
centre channel                11.976    103.704             115.680
u_bank0, u_bank1              101.520   115.680             217.200
to a whole rail pair          0.420     217.200             217.620
core margin                   2.160     217.620             219.780
============================  ========  ==================  ================

The codec stands from y 2.160 to 217.200 and spans both rows and the centre
channel. The core is 547.776 x 215.460 um and the die 552.096 x 219.780 um
(121,339.66 um2). The own layout check on the final top of run layout-12
measured 11.664 um between columns and 11.976 um between the bank rows,
within the 12 um limit.

5.3 Placement and regions
-------------------------

The macros of the top are placed as below.

=====================  ================  ======  ====================  ====================
Instance               Master            Orient  Lower left (x, y)     Upper right (x, y)
=====================  ================  ======  ====================  ====================
u_bank0                cfc_bank          R0      60.048, 115.680       228.096, 217.200
u_bank1                cfc_bank          R0      239.760, 115.680      407.808, 217.200
u_bank2                cfc_bank          MX      60.048, 2.184         228.096, 103.704
u_bank3                cfc_bank          MX      239.760, 2.184        407.808, 103.704
u_codec                cfc_codec         R0      419.472, 2.160        507.168, 217.200
u_index.u_sram.u_ram   fakeram7_2048x39  MY      520.884, 49.008       541.214, 215.608
=====================  ================  ======  ====================  ====================

u_bank0 and u_bank1 are placed R0 and u_bank2 and u_bank3 MX, which puts every
SRAM row on the outer edge and every bank's clock, reset and scan edge on the
centre channel. Every bank's host side faces west and its codec side east.

The top has rows only in its regions and channels, and its units are not
fenced. The west region (x 2.160 to 48.160, full core height) holds the ports'
request registers and response slots and the crossbar, the largest group of
top cells, and the host pins are spread over the whole west edge so that those
cells spread over the region's full height. The east region holds the index
SRAM at its north, 2.052 um west of it for its halo and 8.722 um of rows east
of it, and 44.848 um of rows below it (y 2.160 to 47.008) for cfc_miss,
cfc_dram and cfc_apb, which stands by the APB pins. The channels are meant for
the channel registers between the partitions, repeaters, the unit root gates
and the clock tree, but no fence keeps other cells out of them. Buses between
the west region, the channels and the codec cross the banks on M6 and M7, and
a bus bit that crosses a partition or runs further than 150 um gets a repeater
of its own. Placement runs at a density of 0.45. The macros keep a halo of 2.0
um.

5.4 Pins
--------

Top pins stand on M4 and M6 on the side edges and on M5 and M7 on the south
edge, and no pin stands on the north edge. Every output has a buffer at its
pin. The pin edges are given below (die middle y 109.890 um).

==========================================  =====  ============================================
Pins                                        Edge   Place
==========================================  =====  ============================================
host0_* except the ready pair               west   y 119.89 to 217.78, in the order of the logic
host1_* except the ready pair               west   y 2.00 to 99.89, in the order of the logic
host0_rsp_ready, host0_req_ready            west   y 113.89 to 117.89, by the crossbar
host1_rsp_ready, host1_req_ready            west   y 101.89 to 105.89, by the crossbar
dram_rd_*                                   east   north half, y 109.89 and up
dram_wr_*                                   east   south half, below y 109.89
core_clk, core_rst_n, scan_*                south  x 228.096 to 239.760, the foot of the
                                                   channel between the bank columns
apb_* (apb_clk and apb_rst_n included)      south  x 509.168 to 552.096, under the east region
==========================================  =====  ============================================

Each rsp_ready and req_ready pair stands together at its port's end of the
centre channel, because rsp_ready reaches req_ready through one gate in 20%
of the period (section 8.2). That gate is placed between the two pins, a few
um inside.

A bank's side pins are on M4, spread evenly from the core's foot (y 1.08) to
1.5 um below its SRAM row (y 56.89), each side in the order of the logic that
its pins meet. The 586 west pins (breq_*, bank_ready, brsp_*) take two of the
1,163 M4 tracks there each, and the 826 east pins (miss_*, vict_*, fill_*) one
or two. core_clk, core_rst_n and the scan pins stand on M5 on the south edge
within 10 um of its middle (x 74.0 to 94.0). The codec's west edge holds
codec_wake, vict_*, comp_*, dec_* and fill_* on M4, placed by connectivity,
with core_clk, core_rst_n and the scan pins within 8 um of its middle, where
the centre channel meets it. stage_* stand on M5 on the south edge and
wb_rd_* on the north edge, both west of the SRAM stack (x 0 to 44.28), and
the top reaches them over the stack on M6 and M7. Partition pins on M5 keep
clear of the M5 supply straps.

5.5 SRAM rows
-------------

The bank's eight data SRAMs stand in a row along its north edge, from y
58.392 to 100.392. Each pair holds a west SRAM in R180 and an east SRAM in MX
with their M4 pins facing a shared 8.0 um channel, and the pairs abut back to
back from x 1.080. The row is flipped about x, so that each SRAM's clock pin
comes to the foot of the row beside the logic, and its origin is half an M4
pitch off the 48 nm grid, so that the pins land on tracks. Halos are 4.0 um
in x, which cuts the rows out of the pin channels, and 1.5 um in y. The logic
below the row is 55.8 um tall. The two tag SRAMs (fakeram_32x46, 6.080 x
11.200 um) stand MY beside the request entry on the west, 10 um in from the
core edge at x 11.124, at y 16.272 and 30.480, with their pins east toward the
compare.

In the top, the data SRAM rows lie on the outer edges, from y 174.072 to
216.072 in u_bank0 and u_bank1 and from y 3.312 to 45.312 in u_bank2 and
u_bank3.

The codec's four staging SRAMs (fakeram7_64x256, 33.250 x 46.800 um) are
stacked R0 on its east side at x 48.276, flush with the core's top and foot
with even gaps of about 8.5 um. From the south they hold writeback buffer 1
(y 1.104), the odd fill staging SRAM (y 56.400), the even fill staging SRAM
(y 111.744) and writeback buffer 0 (y 167.040). Their pins face west into a
logic column 45.2 um wide, and a 5.1 um corridor stands east of the stack.
The stack blocks M1 to M4 over the codec's full height.

The index SRAM (fakeram7_2048x39, 20.330 x 166.600 um) stands at the north of
the east region, flipped MY so that its pins face cfc_miss and the board pins.

6 Clocking and reset
====================

6.1 Clocks and uncertainty
--------------------------

The constraints take the 1.10 GHz period as 909.0 ps, as sign-off does
(0.909 ns), and the ECO revision as 869.6 ps. apb_clk is asynchronous to
core_clk, and every path between the two is bounded to one core period with
no hold relation. The clocks are ideal up to placement and propagated from
the clock tree on. The uncertainties are listed below.

==========  =====  ========  ==================================  ========
Clock       Mode   Period    Setup uncertainty                   Hold
==========  =====  ========  ==================================  ========
core_clk    func   909.0 ps  3% rounded up to 0.1 ps, 27.3 ps    8 ps
core_clk    func   869.6 ps  3% rounded up to 0.1 ps, 26.1 ps    8 ps
apb_clk     func   10 ns     3%, 300 ps                          8 ps
both        shift  10 ns     3%, 300 ps                          8 ps
==========  =====  ========  ==================================  ========

Cells and nets take a derate of 5% early and late at every level. The SRAMs
take 10%, because their views are typical only. The raw resets are timed from
the ideal clock edge at the pin, with a max delay of one period of their clock
to every synchronizer at every level and no hold relation.

6.2 Clock tree
--------------

core_clk enters on the south edge at the foot of the channel between the bank
columns, runs up that channel and reaches the root at its crossing with the
centre channel (233.928, 109.692 um, the middle between the four banks). From
there it branches to the five partition clock pins, the index SRAM and the top
regions, and the top balances each partition's insertion delay from its timing
view. Over the partitions only M6 and M7 are free, so the top's tree is routed
on M5 to M7 and estimated on M6. It is built from BUFx12 buffers with leaves
of at most 20 registers and a target diameter of 30 um, without the tree
builder's own insertion-delay balancing. The branch estimates take a leaf as
25 ps. apb_clk enters under the east region and serves only the APB side of
cfc_apb, whose flip-flops form scan chain 8.

Every partition and every top unit has one root gate (cfc_clock_gate) near its
clock root, with enable = reset | wake | busy and its scan enable on scan_en.
The seven unit root gates of the top (u_port0, u_port1, u_xbar, u_miss,
u_index, u_dram and u_apb) stand at the clock root, so that a closed gate also
stops the long branch to its region. There the clock arrives about 350 ps
before it reaches the registers, so their reset term comes from a copy of the
distributed reset register whose only loads are those gates, which keeps its
net short. Group gates are inferred in synthesis and stand beside their
registers. Every sender of work (crossbar, bank, codec, cfc_miss, board read
channel, APB bridge) raises a wake one cycle before its first transfer.
Synchronizers and the registers that receive a wake or start work sit on the
clock ahead of the root gate.

The top's registers are balanced at their gates. A gate whose registers arrive
early gets BUFx4 delay stages (26 ps each at SS, nominal) ahead of its clock
pin, up to the 95th percentile of the register arrivals, so that no delay
stands between a gate and its registers, where the gate's enable path would
lose it. In run layout-12 the target was 633 ps, reached with 596 stages in
three passes.

The index SRAM and the five partition clock pins leave the tree while it is
built and join it afterwards, each through a BUFx12 leaf buffer of its own
beside the pin. The leaf is fed from the tree net whose arrival, plus the
branch and the leaf, lands nearest its target, with delay stages where the
parent is early. The SRAM's target is the median register arrival. A
partition pin's target is the mean register arrival less the mean of its
view's least and greatest insertion delay, so that the partition's registers
are centred on the top's. A branch over 40 um does not hang on a delay
stage's net. In run layout-12 every pin came within 19 ps of its target on
the placement estimate, and no delay stage was needed ahead of the top's
tree. The global-route stage measures the five partition pins again on
global-route parasitics and gives every pin that is more than half a stage
early delay stages ahead of its leaf, because the placement estimate had left
them up to 54 ps apart in run layout-12.

The partitions build their own trees from BUFx12 buffers, with leaves of at
most 24 registers and a target diameter of 40 um, routed on M4 and M5 and
estimated on M5. Each SRAM's clock pin gets a leaf buffer of its own, beside
the SRAM in the codec and at the mouth of its pin channel below the row in the
bank, with a wide M5 wire (0.12 um) up the 42 um channel. It joins the tree
below the SRAM's own clock gate where its arrival lands nearest the registers'
median, so the tag and data SRAM clock pins of a bank share one leaf level
with the registers after the root gate.

The tree builder takes the diameter as a target only, so the flows of the
bank and the top split every leaf net whose registers span more than 60 um of
half-perimeter after the tree (LEAF_SPLIT_UM). No recorded run has used the
split yet.

6.3 Insertion delay and skew
----------------------------

The skew limit of 100 ps is shared as 40 ps inside a partition, 40 ps between
partition clock pins and the top's registers, and 20 ps between corners. The
partitions' insertion delays, from their clock pin to their earliest and
latest register, are given below from the views of the layout-11 partitions.

=========  ===================  ===================  ==============
Level      SS (ps)              FF (ps)              Spread at SS
=========  ===================  ===================  ==============
cfc_bank   269.5 to 357.4       163.0 to 219.9       87.9 ps
cfc_codec  275.4 to 359.5       164.3 to 223.9       84.1 ps
=========  ===================  ===================  ==============

Each partition's spread is more than twice its 40 ps share, and the flow's
spread report of run layout-12 gives the top's own registers 90.6 ps at SS
(680.5 to 771.1 ps, mean 717.4 ps). With that window and the bank's view, the
100 ps limit holds only if every bank pin lands between 771.1 - 100 - 269.5 =
401.6 ps and 680.5 + 100 - 357.4 = 423.1 ps at SS, a window of 21.5 ps, and
the codec's pin between 395.7 and 421.0 ps. The partition clock pins read as
follows at SS (ps).

=========  ==========================  ==========================
Pin        layout-12, final            layout-15, global route
=========  ==========================  ==========================
u_bank0    414.6                       353.9
u_bank1    410.2                       351.0
u_bank2    350.3                       347.3
u_bank3    410.0                       347.3
u_codec    377.4                       355.0 (one delay stage)
=========  ==========================  ==========================

The final top of run layout-12 reads a skew of 145.9 ps at SS, 124.6 ps at TT
and 114.1 ps at FF over every register and SRAM clock pin of all levels (own
flat check), over the 100 ps limit, with u_bank2's pin 60 ps before the
others. Run layout-15 balances the pins on global-route parasitics to within
7.7 ps of each other, and its routed figures are not known. The clock pin
slew of the layout-12 top is 77.2 ps at TT on 28 of 9,723 register clock
pins, over the 60 ps limit, and both layout-11 partitions meet it.

6.4 Reset
---------

Every flip-flop has a synchronous reset, because no ASAP7 scan flop has an
asynchronous one. Each level synchronizes its own raw core_rst_n in two stages,
and the top synchronizes apb_rst_n in apb_clk. The top distributes its core
reset from one register behind the synchronizer, and the unit root gates take
the copy of section 6.2. Each host port keeps its own copy of that register,
loaded from the synchronizer too, which drops req_ready and rsp_valid in the
first reset cycle without a path from the reset tree to the pins, and opens
the port's slot wait gate for reset. The crossbar's decision gate, inferred on
an enable that holds the reset, takes a copy of its own. The board channel's
dram_rd_req_valid, dram_wr_valid and dram_rd_data_ready registers take the
synchronizer's output beside the distributed reset, so they fall in the same
cycle as req_ready and rsp_valid. Reset
behaviour and lengths are given in the Grumium-CFC Interface, section 6.

7 Power grid
============

Partitions have M1 and M2 rails and M5 straps, with M5 over every SRAM. The top
has a mesh on M8 and M9, fed at bumps on a 40 um pitch, with via stacks to its
own rows and to the partitions' M5 straps. The grid of each level is given
below (widths and pitches in um).

===========  ======  =====  ===============  =====================================================
Level        Layer   Width  Pitch (offset)   Use
===========  ======  =====  ===============  =====================================================
partition    M1, M2  0.018  0.54 (0)         rails along the rows
partition    M5      0.120  5.4 (0.3)        VDD and VSS straps 0.072 apart, out to the edges,
                                             the partition's supply pins and over every SRAM
partition    M4      none   none             SRAM supply bars, taken by the M5 straps at each
                                             crossing
top          M1, M2  0.018  0.54 (0)         rails on the top's rows
top          M5      0.216  5.4 (0.3)        straps over the top's rows, stacks of three cut
                                             columns to M8
top          M5      0.120  half pitch       a pair in each narrow column of rows
                                             with room for it beside its outermost strap
top          M5      0.120  5.4 (1.0)        straps over the index SRAM's M4 bars
top          M8, M9  1.6    10.8 (2.0)       mesh, 0.4 apart, four straps of each under a bump
                                             pitch
===========  ======  =====  ===============  =====================================================

Every stack from M5 to M8 is two cuts tall (cut pitch 0.078 um), so that it
blocks few of the M6 tracks under an M8 strap, where the buses cross the top
on M6. M8 to M9 uses a cut pitch of 0.114 um. The grid over a partition stops
one row short of its placement halo in y, so that a channel's outermost rail
still meets a top strap.

The drops of the levels add, so the static IR-drop limit of 2.5% per rail is
shared as follows (mV at 0.70 V).

=======================  ======  ========
Level                    Share   Drop
=======================  ======  ========
top grid                 1.75%   12.25 mV
each partition           0.75%   5.25 mV
total                    2.5%    17.5 mV
=======================  ======  ========

The IR analysis takes 1.5 mW for each 256x64 and 64x256 SRAM, 0.3 mW for each
32x46 and 2.5 mW for the 2048x39. A bank's SRAMs draw 12.6 mW, the codec's 6.0
mW, and all 45 SRAMs 58.9 mW. The drops read at sign-off are given below, the
top's from its whole run on the layout-12 database (recorded with runs
layout-13 and layout-14) and the partitions' from run layout-11.

=========  ========  ========  ======
Level      VDD       VSS       Limit
=========  ========  ========  ======
top        1.250%    1.075%    1.75%
cfc_bank   0.254%    0.253%    0.75%
cfc_codec  0.134%    0.150%    0.75%
summed     1.504%    1.328%    2.5%
=========  ========  ========  ======

The summed drop is the top's plus the worse partition's on each rail (own
check, section 9.6).

8 Sizes and budgets
===================

8.1 Cells and outlines
----------------------

The planned cell counts were 19,000 for the bank, 22,000 for the codec and
12,000 for the top's own logic. Synthesis replaces them, as below (run
layout-5 for the partitions, layout-6 for the top, from the frozen RTL).
The top's own logic is nearly three times its plan, because each host port
holds eight 256-bit response slots, each written from any of the four banks.
That function is required, so the planned size is corrected rather than the
logic cut. Utilization is standard cells, taps and macros over the core.

=========  ============  ==========  ==========  ===========  =======================  =======================
Level      Synthesized   Flip-flops  Cell area   Macro area   Core (W x H)             Die (W x H)
           cells                                              and utilization
=========  ============  ==========  ==========  ===========  =======================  =======================
cfc_bank   15,664        3,978       2,612 um2   5,754 um2    165.888 x 99.360 um,     168.048 x 101.520 um
                                                              51.0% (target 52%)
cfc_codec  22,826        3,764       3,489 um2   6,224 um2    85.536 x 212.760 um,     87.696 x 215.040 um
                                                              53.7% (target 54%)
top        35,973        9,798       6,684 um2   90,486 um2   547.776 x 215.460 um     552.096 x 219.780 um
=========  ============  ==========  ==========  ===========  =======================  =======================

The outlines are derived in section 5. The top's macro area counts the
partitions as macros. Together the levels hold 35,973 + 4 x 15,664 + 22,826 =
121,455 synthesized cells, against the 110,000 placed cells planned. The top's
counts are those after the changes of its crossbar, response slots and root
gates' reset (sections 4 and 6), which added 440 cells and 75 flip-flops to
the 35,533 and 9,723 of RTL freeze. Its cell area is the freeze figure. The
bank's queue change of run layout-16, whose entry loads only after a wake,
synthesizes to 15,802 cells in the same outline. The outlines above are final.

8.2 Port budgets
----------------

Every budget is an input or output delay counted from the clock at the
register nearest the level's mean register clock arrival, which the
constraints pick as they are read. With propagated clocks the outside share
is therefore counted from the clock that the level's registers see. Every
share scales with the period in the ECO revision, and the figures below are
derived at the constrained periods of 909.0 and 869.6 ps (section 6.1).

Every partition input is captured by a flip-flop right inside the pin, through
at most a mux, and every output comes straight from a flip-flop. Every top path
between partition pins passes one top register in a channel. A partition pin
therefore leaves 70% of the period outside and 30% inside. The partitions'
core_rst_n takes the same 70%.

=========================================================  ========  ========
Partition pin budget                                       909.0 ps  869.6 ps
=========================================================  ========  ========
outside the pin (70%)                                      636.3     608.7
less top register clock-to-q                               80.0      80.0
less skew between partition pin and top register           40.0      40.0
less derate (5% of the period)                             45.5      43.5
left for the top wire and its repeaters                    470.9     445.2
inside the pin (30%)                                       272.7     260.9
left for input buffer and mux after setup and uncertainty  215.4     204.8
left for output buffer after clock-to-q and uncertainty    165.4     154.8
=========================================================  ========  ========

For hold, a partition input arrives at least 3% of the period (27.3 ps at
909.0 ps, 26.1 ps at 869.6 ps) after the clock, which the launching top
register's clock-to-output at the fast corner (29 ps) gives. Partition outputs
and the top's ports have a minimum delay of 0. Hold across a partition pin beyond
that is the top's, and the flat timing of all levels checks it.

A top wire between registers is at most 350 um on M6 and M7, with repeaters in
a channel, which takes about 200 ps of the 445.2 ps left at 869.6 ps. The top
ports have the budgets below in func mode (outside the pin, then inside).

=============================  ==================  ==================  ==================
Ports                          Outside             909.0 ps            869.6 ps
=============================  ==================  ==================  ==================
host0\_, host1\_               40% of the period   363.6 / 545.4 ps    347.8 / 521.8 ps
dram\_                         50% of the period   454.5 / 454.5 ps    434.8 / 434.8 ps
scan_en, scan chains 0 to 7    50% of the period   454.5 / 454.5 ps    434.8 / 434.8 ps
apb\_                          4 ns of 10 ns       4 / 6 ns            4 / 6 ns
scan chain 8                   50% of 10 ns        5 / 5 ns            5 / 5 ns
=============================  ==================  ==================  ==================

In shift mode every port has 40% of the 10 ns period outside (4 / 6 ns),
counted from the clock of the flip-flops behind it. Every port is timed with
a BUFx4_ASAP7_75t_L driver and a 10 fF load.

The host budgets leave the path from hostN_rsp_ready to hostN_req_ready, which
passes one gate so that a freed slot is taken again at the same edge, 909.0 -
2 x 363.6 = 181.8 ps inside (20% of the period), or 154.5 ps after the setup
uncertainty. dram_rd_data and dram_rd_data_valid reach the staging channel
register and its load enable straight from the pins, within the 454.5 ps
inside. The APB ports leave 6 ns less the 300 ps uncertainty, 5.7 ns, to the
bridge's registers.

8.3 Cycle budgets
-----------------

The cycle budgets bind at 869.6 ps, because the netlist is frozen at 1.10 GHz
and only sizing follows. Each includes the 40 ps skew share inside a partition.
Flip-flops are taken at 80 ps clock-to-q and 30 ps setup, and the SRAMs at
240 ps and 55 ps (218 ps and 50 ps with their 10% derate). The derate of the
logic is taken as 5% of the period.

===========================================  ========  ========  ======================================
Path                                         909.0 ps  869.6 ps  Use
===========================================  ========  ========  ======================================
SRAM to flip-flop                            526.3     490.0     tag compare into the way register
flip-flop to flip-flop                       686.3     650.0     each of the two stream pointer paths
flip-flop to SRAM                            661.3     625.0     way register to data SRAM address
SRAM to SRAM                                 501.3     465.0     not used, the way is registered
===========================================  ========  ========  ======================================

For example, the tag cycle is 869.6 - 26.1 (uncertainty) - 43.5 (derate) - 240
(SRAM clock-to-q) - 30 (setup) - 40 (skew) = 490.0 ps for the compare. The two
stream pointer paths are the add and decode into the replicated pointer, and
the pointer through its select fanout and the shifter. Each must fit in 650 ps
in placed timing at SS before netlist freeze. A stage of 650 ps holds one
64-bit add, one 8:1 mux of wide words, or one 21-bit compare with a 4-way
select, and never two of them.

9 Verification and test
=======================

9.1 Scan
--------

Every flip-flop is a scan flop, swapped in after placement, and every clock
gate has its scan enable on scan_en. Each partition has 8 chains. Top chain k
(k = 0 to 7) runs from scan_in[k] through chain k of u_bank0, u_bank2,
u_bank3, u_bank1 and u_codec, then through the top's own core_clk flops to
scan_out[k]. The links between partitions are part of the RTL, in which
scan_out[k] is u_codec's scan_out[k]. Layout inserts the top's flops by
location between u_codec and scan_out[k], so no partition pin changes after
synthesis. Chain 8 holds the apb_clk flops and is stitched in layout alone,
so scan_out[8] is tied low in the RTL.

9.2 Testbench
-------------

The top testbench is self-checking and written from the Grumium-CFC Interface
by an author other than the RTL's. Its reference model holds the formats of
section 3 and the cache as a flat memory of frames over the board store. Every
response is checked in data, id, write flag and per-port order, and every
writeback in the board memory. The runs are listed below.

==================  ==================================================================================
Run                 Covers
==================  ==================================================================================
test=workload       sustained hits on both ports, the four figures, then an idle window
test=classes        fills and writebacks of every class, the R1 maps, partial writes, LANES from ID
test=random         random traffic with random host and board backpressure on every side
test=order          round-robin order, requests that meet on one word, R2 and R4 sequences
test=slots          a small SLOT_LIMIT, SLOT_WAIT, then resume after SLOT_LIMIT is raised
test=wake           each kind of work into idle units after long idle periods
test=core_reset     core reset alone in mid-traffic and in every APB cycle, at its minimum length,
                    with a board read request or write beat held back, every port pin low at
                    the fourth edge, and CTRL.CLEAR written while the index walk after reset runs
test=apb_reset      APB reset alone in mid-traffic and in every APB cycle, and both resets together
test=findings       the counterexamples of the two protocol models
==================  ==================================================================================

test=random runs twice, as test=random,seed=1 and test=random,seed=2,stress=1,
the second with heavier backpressure. In the first, the board controller
takes a request only after it has been offered for an edge. The workload run
prints the figures
hit_throughput_pct, hit_latency_cycles, fill_latency_cycles and
fill_cycles_per_frame and the times of its workload and idle windows. Each
reset run makes an access in the first cycle after the reset ends. Gate-level
runs start from random states and from all ones.

The codec has a bench of its own, which counts at the codec level beside the
top bench. It stages frames of every class into both fill buffers, expands them
back to back, packs overlapping victims into both writeback buffers and reads
them back in random order, with wakes and resets in traffic, and checks every
codec pin against the reference model (test=directed, test=random and
test=reset).

9.3 Protocol models
-------------------

Two Murphi models check the protocols of the bank and of cfc_miss and
cfc_dram, and each was run before the RTL that it covers was written. The
message model follows the messages between one bank, cfc_miss with its index
cache, slot allocator and writeback trackers, the codec and the board DRAM
channel. Any message may wait any number of steps, so every latency of the RTL
is included, and a message that the receiving state does not expect is an
error. The bank pipeline model follows the bank cycle by cycle, with its tag
rows, data words, queue, pipeline registers and only the stalls and bypasses
that the RTL has. Its codec answers after any delay from an abstract memory.
Each model has the smallest size at which requests collide, as listed below.

===================  ===========================================  ================================
Item                 Message model                                Bank pipeline model
===================  ===========================================  ================================
Frames               2, in one set and one index-cache row        3 in one set, 1 in a second set
Ways                 1, so the two frames evict each other        2 in one tag row
Data                 0 to 2, 0 all-zero, value v in v beats       0 and 1
Requests in flight   1                                            3 (queue of 3)
Buffers              2 writeback, 1 fill                          2 fill parts, 4 victim beats
Frame store          2 slots, SLOT_LIMIT raised while one waits   not modelled
Board channel        write queue of 1, read queue of 2            not modelled
===================  ===========================================  ================================

The frame of the second set is only read, and its data are not tracked. Its
lookups move the held row away from the first set, so a later lookup there
reads the tag SRAM afresh behind a pending dirty update. Without it the stale
tag read cannot be reached.

The message model checks that every read and fill returns the last write to
its frame, that a frame has at most one valid copy on chip and is whole on the
board whenever it is not dirty on chip, that the index cache agrees with the
table except between an index beat's offer and its acceptance, that no slot is
shared, that no state lacks an enabled rule, and that the idle state can be
reached from every state. The pipeline model checks read data and response
order, one access to each SRAM a cycle, one way per frame after the walk,
credits against the queue, and that every write is held when the bank is
quiet. For progress it checks that from every full queue the head retires
within 24 cycles when no request arrives, because rumur's liveness check of
this model did not end in ten minutes.

make model runs both outside CI. It compiles each model with rumur into a C
verifier (cc -O2 -mcx16), runs it on 2 threads and requires no error. Every
rule that a model showed to be needed is a switch in the model, and the
target then builds one variant per switch with that switch cleared, each of
which must fail. The results are given below.

=====================  =========  ===========  ======  ==========================
Model                  States     Rules fired  Time    Variants, each failing
=====================  =========  ===========  ======  ==========================
message model          2,706,029  7,847,816    109 s   8 (about 3.5 min in all)
bank pipeline model    1,417,579  6,419,220    70 s    7 (about 5 min in all)
=====================  =========  ===========  ======  ==========================

The pipeline model has taken up to 159 s when its second thread found no
work. The message model leaves out the other three banks, so the sharing of
trackers and fill buffers between banks (M3, M4, M13) is not checked. It also
leaves out replacement among several ways, partial writes, classes above 2,
half reads, the second fill buffer, write reordering inside the controller,
reset, the index-table clear and the APB side. The pipeline model leaves out
the second tag SRAM (one PLRU bit per set), words within a frame, byte enables
other than all or none, five of the eight queue entries and the circular
queue pointers, the other 30 sets, the top, cfc_miss, the codec, clock gating,
and every reset except the tag walk from random tag contents. test=findings
holds the counterexamples of both models as directed cases.

9.4 Message model rules
-----------------------

cfc_miss and cfc_dram follow the rules below. A rule with a variant fails the
model when its switch is cleared. The others are built into the model without
a switch, and the choice in M9 not to refill the index cache is not forced.

===  ======================================================================================  =================
ID   Rule                                                                                    Variant
===  ======================================================================================  =================
M1   A bank's miss record closes when dec_valid is sent, because the bank may send its next  MISS_FREE_AT_DEC
     miss_valid, which has no ready, once the fill has replayed. dec_done frees only the
     fill buffer.
M2   dec_valid of a bank, also for a zero fill, waits until that bank's victim has passed    VICTIM_FIRST
     the top register.
M3   vict_go is sent only with a free writeback tracker and codec buffer. The tracker is     none
     reserved at vict_go with the victim's frame and stays busy until its index beat is
     accepted.
M4   A miss starts its index lookup only when no busy tracker holds its frame, compared as   WAIT_WRITEBACK
     {bank, tag, set}.
M5   The index beat of a writeback follows its frame beats on the one write port, and the    WAIT_ACCEPT
     writeback is accepted at the handshake of that beat. A miss is never released while
     the beat is only offered.
M6   The tracker's busy flag is cleared by a register at the acceptance edge, so the         READ_AFTER_ACCEPT
     waiting miss issues its table read a cycle later.
M7   A writeback writes its entry into the index cache no later than the cycle its index     CACHE_AT_OFFER
     beat is queued. A busy cache port holds the index beat back.
M8   Every index-cache read, the lookup of a victim's old slot included, compares F[27:11]   CACHE_TAG_CHECK
     and reads the table beat on a mismatch.
M9   The writeback looks up the victim's old slot, which the bank does not carry. A table    none
     read for it does not refill the index cache.
M10  Class 0 keeps the old slot, possibly 0, and writes {0, old slot} without frame beats.   KEEP_SLOT
M11  Any other class with old slot 0 takes NEXT_SLOT while NEXT_SLOT <= SLOT_LIMIT.        none
     Otherwise the next writeback that needs a slot waits, and every writeback behind it,
     and SLOT_WAIT is set. The compare is made every cycle, and two trackers never take one
     slot.
M12  A lookup that misses the index cache reads the table and may refill the row over the    none
     entry of a writeback not yet accepted, which M4 and M6 make safe.
M13  A fill buffer is reserved when its frame read is issued and freed at dec_done, and the  none
     next dec_valid waits for dec_done.
===  ======================================================================================  =================

The model's controller completes its writes in order, and the design needs no
more of the board controller than a read after every write accepted before it.

9.5 Bank pipeline rules
-----------------------

The bank follows the rules below, each a switch of the pipeline model, with
the failure that its variant shows.

================  ======================================================================  ======================
Variant           Rule                                                                    Failure when cleared
================  ======================================================================  ======================
WALK_TAGS         All 32 tag rows are written zero after core reset, before bank_ready.   one frame in two ways
REUSE_SAME_SET    A lookup to the set of the previous lookup takes the held row, because  a dirty write lost
                  a fresh read there comes before the previous dirty update is written.
MERGE_DIRTY       The held row takes a dirty update at the edge of its tag SRAM write,    a dirty write lost
                  and every tag row write is built from the held row.
DIRTY_PORT_STALL  Tag writes have priority on the tag SRAM port. A lookup that needs a    tag port used twice
                  read waits one cycle, and a reused one goes on.
CANCEL_YOUNGER    A miss in the way register cancels the lookup behind it, and nothing    younger request first
                  issues in the miss cycle.
REWIND_ON_MISS    A hit retires in the way register, so a miss is at the queue head and   requests lost or
                  the replay rewinds the read pointer there.                              reordered
PARTIAL_BUBBLE    A partial write blocks issue for one cycle and retires after its merge  order and data SRAM
                  write.                                                                  port conflicts
================  ======================================================================  ======================

A fresh tag read replaces the held row only when its lookup is not cancelled.
At a miss the held set becomes the missed set and the fill tag write updates
the held row, so the replay reuses it in the cycle of that write. The victim
is chosen in the way-register cycle from the held row (an invalid way first,
then PLRU), so miss_wb is exact, and PLRU follows hits and fills in request
order. The invalidate at the miss is not needed while the bank blocks, since a
variant without it passes, but it is kept as planned at one cycle a miss.

9.6 Own checks
--------------

The sign-off command does not trace scan chains, simulate resets in four
states, time the levels flat, or measure the idle-power, SLVT, channel and
summed IR-drop targets. Short scripts in scripts/ cover these. Each writes
its figures to build/LEVEL/reports/own_CHECK.txt and ends with a PASS or
FAIL line. A check exits non-zero with a one-line reason when a figure
misses its bar, and also when a tool, file or report section is missing, a
line cannot be parsed, or a tool crashes or times out. ``make own-checks``
runs every check, and fails if any of them fails.

The checks and their bars are listed below.

=====================  ============================  ========================================================
Target                 Report                        Holds
=====================  ============================  ========================================================
own-scan-bank,         own_scan.txt of each level    every chain shifts a pseudo-random pattern of twice its
own-scan-codec,                                      length plus 64 bits from scan_in to scan_out after
own-scan-top                                         exactly its reported length, inverted once per SDFH
own-xreset             own_xreset.txt of the top     no one-bit top output, and no valid, ready, wake,
                                                     credit, go or done pin of a partition, is unknown at
                                                     any edge from the falling edge after the fourth rising
                                                     edge of its clock, over 2,600 core cycles
own-flat               own_flat_timing_C_M.txt of    setup and hold slack not negative at corner C and mode
                       the top                       M, every loaded net annotated, no path from one
                                                     partition's output pin to another's input pin, and a
                                                     skew of at most 100 ps per clock over every register
                                                     and SRAM clock pin of all levels
own-layout-bank,       own_layout.txt of each level  utilization from 2 points under to 12 points over its
own-layout-codec,                                    target (bank 52%, codec 54%), SLVT at most 25% of the
own-layout-top                                       logic cells, top channels at most 12 um wide
own-power              own_power.txt of the top      standard-cell power of the idle window at most 14% of
                                                     the workload window's, with 95% of the pins annotated
own-ir                 own_ir.txt of the top         per rail, the top's worst drop plus the worse
                                                     partition's drop at most 2.5% of the supply
=====================  ============================  ========================================================

The checks read each level's 6_final.odb, a netlist written from it, and
its extracted parasitics per corner (6_final_CORNER.spef). With
``OWN_STAGE=placed`` they read 5_place.odb, or the database that
``OWN_DB_STAGE`` names, with parasitics estimated from placement. Clocks are
then ideal, so the skew is not measured and the flat check fails.

The scan shift runs in Verilator, with cells modelled from the ASAP7
Liberty files by Yosys and a latch model written for each ICG cell. The
top's chain k runs through its own flops and through chain k of every
partition instance, so its expected length is the top's reported length
plus the partitions'. Chain 8 runs on apb_clk, which the testbench toggles
with core_clk.

The reset simulation runs the RTL in Icarus. Both clocks run at their
functional periods (909 ps and 10 ns), both resets are held for their
minimum lengths (core_rst_n 80 ns, apb_rst_n 40 ns, Grumium-CFC Interface,
section 6.2), and every other input is idle. It runs in CI.

Flat timing runs in OpenSTA, one session a corner and mode. It links the
top's netlist with the partitions' netlists, reads each partition's SPEF
under its instance and the top's SDC of the mode, and adds the 10% derate
that the partitions' own constraints give their SRAMs. Scan pins are left
out of the search for paths between partitions, since chains run from
partition to partition by design.

Idle power runs the testbench's workload test on the netlists in
Verilator, once to read its windows (FIGURE workload_start_ns to
workload_end_ns, idle_start_ns to idle_end_ns) and once for each window
with SAIF activity. OpenSTA reports power at the typical corner with the
functional SDC, and the standard-cell figure is the total less macros and
pads. The figure leaves out glitches, since the simulation has no delays,
and counts each net that is high when its window opens as one extra
toggle. SRAM power is Liberty's and is not part of the figure.

The IR check reads the ir item of build/signoff/LEVEL/report.json, which
only a whole sign-off run writes. The top's drop is added to the worse
partition's drop on each rail, because a cell in a partition sees both.

``make own-checks-fail`` runs each check on a damaged input from
tests/cases and requires the failure and its reason, as listed below.

======================  =======================================================  ==============================
Case                    Damage                                                   Required failure
======================  =======================================================  ==============================
own_scan_bad.tcl        bank chain 1 takes a tie cell in mid-chain, and chain    chains 1 and 5 fail, chain 0
                        5 skips one flop                                         passes
own_xreset_bad/         a channel register whose valids take no reset            u_codec/vict_valid unknown
own_flat_bad.tcl        u_bank0/vict_valid wired straight to u_codec/vict_valid  direct path u_bank0 -> u_codec
own_layout_bad.tcl      every third bank cell in SLVT, u_codec moved 4 um east   SLVT over 25%, channel
                                                                                 u_bank1 | u_codec over 12 um
own_power_bad.tcl       every root clock gate's enable tied high at every level  idle power over 14%
own_ir_over/            sign-off reports whose VDD drops sum to 2.6%             rail VDD over 2.5%
======================  =======================================================  ==============================

The idle-power case gives only 7.1% on the placed netlists, which have no
clock tree, and fails as it must on the final netlists of run layout-8
(27.76%). The floorplan check holds the
placed levels to their utilization, halos, pin sides, macro orientations and
scan swap, and runs in CI. ECO instance counts come with the first ECO.

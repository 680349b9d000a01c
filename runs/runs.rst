.. ----------------------------------------------------------------------------
.. runs.rst
.. Table of flow runs
.. ----------------------------------------------------------------------------

=====================
Grumium-CFC Flow Runs
=====================

1 Runs
======

Each run that decided something is listed below, with the stage it reached and
its figures at that stage. Timing is at the SS corner with 5% OCV and 3% setup
uncertainty, with ideal clocks and placement parasitics, at 0.909 ns. Overflow
and DRC read none until a run reaches global and detailed routing. Areas are
standard-cell area without taps, fill or macros. The record of each
run is in the file named in the last column.

=========  ===========  =========  ======  ========  ========  ========  ======  ==========  ====================
Run        Level        Stage      WNS     TNS       Hold WNS  Overflow  DRC     Cells       Record
                                   (ps)    (ps)      (ps)                        area (um2)
=========  ===========  =========  ======  ========  ========  ========  ======  ==========  ====================
place-1    cfc_bank     placement  +18.7   0         -7.9      none      none    2,480       first_placement.rst
place-1    cfc_codec    placement  -4.2    -4.2      -8.0      none      none    3,511       first_placement.rst
place-1    grumium_cfc  placement  -210    -1,238    -7.7      none      none    6,346       first_placement.rst
place-2    grumium_cfc  placement  -138    -502      -7.7      none      none    6,346       second_placement.rst
place-3    grumium_cfc  placement  -58     -514      -7.6      none      none    6,346       second_placement.rst
place-4    grumium_cfc  placement  -106    -106      -7.6      none      none    6,343       second_placement.rst
place-5    cfc_bank     placement  +23.1   0         -7.9      none      none    2,535       second_placement.rst
place-5    cfc_codec    placement  +76.6   0         -8.0      none      none    3,489       second_placement.rst
place-5    grumium_cfc  placement  +21.5   0         -7.7      none      none    6,343       second_placement.rst
layout-1   cfc_bank     groute     -234.8  -2,599    -7.1      0         none    2,957       first_layout.rst
layout-2   cfc_bank     groute     -4.2    -6.8      +8.0      0         36,327  not kept    second_layout.rst
layout-2   cfc_codec    groute     -41.0   -168.6    +7.6      0         none    not kept    second_layout.rst
layout-3   cfc_bank     groute     +4.5    0         -6.6      0         22,908  not kept    second_layout.rst
layout-4   cfc_bank     route      -93.8   -1,595    -22.5     0         0       not kept    second_layout.rst
layout-2   grumium_cfc  groute     -315.9  -22,784   -35.1     1,014     none    not kept    second_layout.rst
layout-5   cfc_bank     final      -24.4   -129.2    -9.5      0         0       2,971       third_layout.rst
layout-5   cfc_codec    final      -20.3   -192.6    +0.2      0         0       3,633       third_layout.rst
layout-5   grumium_cfc  groute     -97.3   -39,356   -1.0      0         none    not kept    third_layout.rst
layout-6   grumium_cfc  groute     -78.3   -5,636    +8.0      0         none    not kept    fourth_layout.rst
layout-6   grumium_cfc  final      -97.7   -43,679   -64.4     0         17,763  8,128       fourth_layout.rst
layout-7   cfc_bank     groute     +9.4    0         +3.5      0         none    not kept    fifth_layout.rst
layout-7   cfc_codec    groute     -4.8    -4.8      +5.1      0         none    not kept    fifth_layout.rst
layout-7   grumium_cfc  groute     -121.0  -12,084   -5.8      0         none    not kept    fifth_layout.rst
layout-7   cfc_bank     final      -32.2   -102.6    -8.8      0         0       3,087       fifth_layout.rst
layout-7   cfc_codec    final      -23.8   -240.0    -3.6      0         0       3,678       fifth_layout.rst
layout-8   grumium_cfc  groute     -82.8   -555      +0.9      0         none    not kept    sixth_layout.rst
layout-8   grumium_cfc  final      -93.8   -26,772   -30.0     0         20      7,466       sixth_layout.rst
layout-9   cfc_bank     groute     -6.1    -13.8     +4.1      0         none    not kept    seventh_layout.rst
layout-9   cfc_codec    groute     +6.0    0         -1.5      0         none    not kept    seventh_layout.rst
layout-9   grumium_cfc  groute     -27.3   -743      +4.9      0         none    not kept    seventh_layout.rst
layout-9   cfc_bank     final      -24.3   -195.1    +1.6      0         0       2,922       seventh_layout.rst
layout-9   cfc_codec    final      -19.6   -528.1    -6.5      0         0       3,656       seventh_layout.rst
layout-9   grumium_cfc  route      none    none      none      0         6,986   not kept    eighth_layout.rst
layout-10  cfc_bank     groute     +2.9    0         +3.6      0         none    not kept    eighth_layout.rst
layout-10  cfc_codec    groute     +9.1    0         -1.5      0         none    not kept    eighth_layout.rst
layout-10  cfc_bank     final      +1.9    0         +4.0      0         0       2,932       eighth_layout.rst
layout-10  cfc_codec    final      +1.1    0         +3.1      0         172     3,662       eighth_layout.rst
layout-11  grumium_cfc  groute     -16.8   -113      +4.4      0         none    not kept    ninth_layout.rst
layout-11  cfc_codec    final      +5.8    0         +3.0      0         173     3,662       ninth_layout.rst
layout-11  cfc_bank     final      +5.5    0         -0.3      0         0       2,933       ninth_layout.rst
layout-11  grumium_cfc  route      none    none      none      0         14,126  not kept    ninth_layout.rst
layout-12  grumium_cfc  groute     -10.7   -158      +4.5      0         none    not kept    tenth_layout.rst
layout-12  grumium_cfc  final      -117.0  -54,199   -22.5     0         1       7,588       tenth_layout.rst
layout-13  grumium_cfc  eco        none    none      none      none      23,105  not kept    eleventh_layout.rst
layout-14  grumium_cfc  eco        -189.4  -116,932  -2.6      0         6,979   not kept    eleventh_layout.rst
layout-15  grumium_cfc  groute     -53.0   -329      +6.8      0         none    not kept    twelfth_layout.rst
layout-15  grumium_cfc  route      none    none      none      0         74      not kept    twelfth_layout.rst
layout-16  cfc_bank     final      +1.2    0         +4.3      0         1       2,927       twelfth_layout.rst
layout-17  cfc_bank     final      -9.3    -9.3      +4.2      0         0       2,945       thirteenth_layout.rst
layout-18  grumium_cfc  groute     -45.4   -88.5     +6.7      0         none    not kept    thirteenth_layout.rst
layout-19  grumium_cfc  groute     -23.3   -206      +6.9      0         none    not kept    thirteenth_layout.rst
layout-20  cfc_bank     final      +9.0    0         +1.2      0         0       2,946       fourteenth_layout.rst
layout-20  cfc_codec    final      +5.9    0         +3.0      0         0       3,663       fourteenth_layout.rst
layout-20  grumium_cfc  groute     -31.7   -94.7     +3.4      0         none    not kept    fourteenth_layout.rst
layout-20  grumium_cfc  final      -66.5   -10,370   -28.4     0         0       8,230       fifteenth_layout.rst
layout-21  grumium_cfc  groute     -6.5    -12.8     -5.3      0         none    not kept    fifteenth_layout.rst
=========  ===========  =========  ======  ========  ========  ========  ======  ==========  ====================

From layout-2 on, WNS and hold are taken after global routing on its
parasitics (layout-4, the layout-5, layout-7, layout-9, layout-10 and
layout-11 partitions' and the layout-6, layout-8 and layout-12 tops' final rows: on
parasitics extracted after detailed routing, layout-10's and layout-11's as
their ECO stage read them,
the partitions' and the layout-8 and layout-12 tops' hold at FF and the layout-6 top's
at SS), DRC
counts the detailed router's markers after its last pass
(the first pass for layout-2 and layout-3; the sixth for the layout-9 top's
route, stopped in its seventh, the fourth for the layout-11 top's
scratch route, whose timing was not taken, and the fifth for the layout-13
top's repair round, stopped in its sixth), and the cell
area was not kept. The layout-14 row is the top's repair round on its own
extraction after its route (hold over SS and FF), which left nets open.
The layout-15 route row counts the markers after the twentieth pass, where
the route still ran when it was recorded, and the layout-16 and layout-17
rows give the bank's sign-off figures (setup at SS and hold over all
corners, the cell area from sign-off). The layout-18 and layout-19 tops ran
on the layout-16 bank's views in a second build folder. The layout-20 partition rows give
their sign-off figures in the same way, and the layout-20 top's final row
gives its sign-off figures (setup and TNS at SS, hold at FF, cell area). The layout-21 top ran on copies of the layout-20 partitions
in a second build folder, and its hold at global routing includes the 20 ps
input hold margin of the board-input registers.

Hold is not repaired before the clock tree, so the hold figures only show
that the 8 ps hold uncertainty binds every register-to-register path with ideal
clocks.

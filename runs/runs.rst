Runs
====

Every run is the flow of ``flow/Makefile`` on 8 threads, at the slow corner
with 5% OCV and the 0.26 ns setup uncertainty, unless its section says
otherwise. The place runs have ideal clocks and placement parasitics.
full-1 is the first pass past the clock tree, on the earlier outline.
full-2 is the first pass to a GDS, on the outline fixed at RTL freeze, with
the flow of commit 4f949c5 (detailed route on 14 threads) and the final
views taken from 5_2_route.odb, as the commit after it sets. full-3 is the
third pass, with the flow of commit 102de81 on 6 threads (detailed route
on 12) and the final views taken from 5_2_route.odb. full-3e and full-4
are ECO rounds on full-3's routed database.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - synthesised cells
     - cell area at synthesis (mm2)
   * - place-1
     - detailed placement
     - -0.600
     - -15.42
     - -0.329
     - not routed
     - not routed
     - 134,963
     - 1.816
   * - place-2
     - detailed placement
     - +0.050
     - 0.000
     - -0.331
     - not routed
     - not routed
     - 76,618
     - 1.150
   * - place-3
     - detailed placement
     - +0.057
     - 0.000
     - -0.344
     - not routed
     - not routed
     - 75,084
     - 1.137
   * - place-4
     - detailed placement
     - +0.067
     - 0.000
     - -0.330
     - not routed
     - not routed
     - 75,312
     - 1.146
   * - full-1
     - detailed route, not finished
     - -0.656 (tree)
     - -43.94 (tree)
     - +0.051 (fast, tree)
     - 381
     - 17,242 after iteration 3
     - 74,375
     - 0.989
   * - full-2
     - GDS and sign-off
     - -1.937 (sign-off)
     - -567.3 (sign-off)
     - -0.093 (fast, sign-off)
     - 0
     - 5,136
     - 74,375
     - 0.989
   * - full-3
     - GDS and sign-off
     - -0.632 (sign-off)
     - -96.86 (sign-off)
     - -0.046 (fast, sign-off)
     - 0
     - 0
     - 74,375
     - 0.989
   * - full-3e
     - ECO setup round, GDS and sign-off
     - -0.604 (sign-off)
     - -24.27 (sign-off)
     - -0.051 (fast, sign-off)
     - 0
     - 0
     - 74,375
     - 0.989
   * - full-4
     - ECO clock round, GDS and sign-off
     - -0.291 (sign-off)
     - -1.534 (sign-off)
     - -0.134 (slow, sign-off)
     - 0
     - 0
     - 74,375
     - 0.989

Hold is left for the hold repair after the clock tree. Most of the hold
misses are at the SRAM inputs, as the plan's timing budgets expect.

place-1: first pass on the full RTL
-----------------------------------

The first synthesis gave 134,963 cells, of which 74,041 were in the angle
unit (37,300 of them buffers). The angle unit was fully pipelined, with 19
multiplications per pair in their own multipliers, and accepted a pair in
every cycle. The placed timing missed by 0.60 ns, and the worst paths were
all in the angle unit's last stage:

.. code-block:: text

   setup WNS    -0.600 ns
   setup TNS   -15.415 ns
     -0.600  u_angle.y_imag_6[5]_reg/Q   u_angle.sine_imag_sum_7[31]_reg/D
     -0.416  u_rotator.s_0[5]_reg/Q      u_rotator.carry_y_real_1[26]_reg/D
     -0.300  est_valid                   u_input.ev_dropped_words[6]_reg/D
     -0.237  u_bank_7.u_sram.u_macro/A_DOUT[46]   u_bank_7.port_data[46]_reg/D

The sequencer never asks for angles closer than 10 cycles apart: an
assertion added to the core's unit bench measured a minimum gap of 10 over
all its cases. The first-sweep angles form a chain, and each second-sweep
angle waits for a rotation's output. So the unit was rebuilt to accept a
pair every 8 cycles, with a few shared multipliers scheduled over its 8
cycles of latency, with the same results bit for bit and the same latency.

place-2 and place-3: shared-multiplier angle unit
-------------------------------------------------

The angle unit fell to about 14,000 cells and 0.15 mm2, and the design to
75,000 cells. Repair after global placement and after legalisation closed
setup at placement:

.. code-block:: text

   setup WNS     0.057 ns
   setup TNS     0.000 ns
   hold WNS     -0.344 ns

The worst paths are now the SRAM read path of bank 7 (A_DOUT to the port
register), the sequencer's operand path into the angle unit, and the
rotator's first stage. Utilisation at placement is 52.3%, with a core of
4128.00 by 1179.36 um (3.50:1) and a die of 4148.16 by 1202.04 um.

.. list-table::
   :header-rows: 1

   * - module
     - cells at place-3
     - registers
     - area (um2)
   * - u_rotator
     - 30,248
     - 673
     - 354,587
   * - u_output
     - 14,469
     - 5,039
     - 337,475
   * - u_angle
     - 14,034
     - 467
     - 149,903
   * - u_xbar
     - 6,553
     - 1,344
     - 112,637
   * - u_input
     - 3,876
     - 1,215
     - 82,260
   * - u_regfile
     - 2,291
     - 278
     - 31,815
   * - u_sequencer
     - 1,501
     - 327
     - 25,978
   * - u_bank_0 to u_bank_7, each
     - 261
     - 78
     - 5,207
   * - total
     - 75,084
     - 9,974
     - 1,136,833

Without ABC's buffers the design has 65,132 cells in 0.996 mm2, about
twice the estimate of 32,000 cells. ``MULTIPLIERS`` stays at 10, because
five multipliers would break the 8-cycle loop. The largest remaining items
are the rotator and the 64-word output queue, which is 5,039 flops. Every
flop of the kit has a reset pin, so flops without a reset each get a tie
cell, and scan, ties and repair already add 35% by placement, against the
plan's one third for the whole flow. The outline at RTL freeze must allow
for that.

place-4: the final angle unit, from a clean clone
-------------------------------------------------

place-4 is the flow as ``.ci/run`` runs it, in a fresh clone of the
repository, with the angle unit on three shared multipliers (14,385 cells
in the flow's synthesis). It took 10.7 minutes, 7.5 of them in global
placement, and the whole of ``.ci/run`` took 25 minutes.

.. code-block:: text

   setup WNS     0.067 ns
   setup TNS     0.000 ns
   hold WNS     -0.330 ns
   PASS  utilisation  52.2% of the core (cells 1340733 um2, SRAMs 1200819 um2)
   FLOORPLAN PASS: 35 of 35 checks hold

``signoff run --early`` on this database passes sdc, constrained and
exceptions in both modes.

Testbench, coverage and mutants
-------------------------------

``signoff run --only lock,design,bench`` passes all twelve runs in 34 s,
and the workload gives ``bench_update_cycles = 227``. Coverage passes. The
mutants check passes. The latest draw, on the present RTL, has two survivors:

- ``u_input.fill_buffer`` never reset. After a core reset the parser may
  fill either correction buffer first, and both are emptied by the reset,
  so the choice is not seen at any port.
- The zero-word condition in the sequencer for odd second-sweep rotations.
  With it inverted, the zeroed word of line k+1 is not written and other
  words of that line are written early with values that the next rotation
  overwrites. The word holds entries below the diagonal, which are never
  sent on the ``pre_`` port, and the next first sweep feeds a zero word in
  its place and overwrites it before any read. So no port shows the
  mutant, although the stored word is no longer zero between operations.

The first draw also had a survivor in a Booth row constant of the first
angle unit, which has since been replaced; the draw on the new unit has no
survivor there. No bench test can reach the two survivors above, because
neither changes anything at a port, and the bench may not look inside the
design. They stay listed here.

full-1: first pass past the clock tree
--------------------------------------

The RTL is that of commit 21fd192, whose output queue reads through a
one-hot select. Synthesis gives 74,375 cells (64,944 without buffers).

Placement. The first try kept the placement density of 0.6. Global routing
of the old database then overflowed in the south of the band, between x =
800 and 1,800 um, where the 64-word output queue sits beside the pins of
banks 1 and 3. The cells there stood at 70 to 80% of the area. The clock
tree also failed to legalise 14 slot registers of the queue. At a density of
0.5 both were gone, and placement closed at -0.391 ns (TNS -11.0 ns) with
52.5% utilisation.

Clock tree (``4_1_tree``). It was built from 8-sink clusters with buffers
every 100 um, 165 s:

- The tree builder had put a chain of 23 delay buffers ahead of the
  ``cfg_clk`` gate, which left the register file 2.6 ns late at the slow
  corner. The flow removes such chains, after which the file's registers
  arrive with the latest of the others.
- The SRAM clock buffers hang 185 to 942 um from their register-tree
  driver. Banks 6 and 7 sit farthest, because the tree has no free
  branches near the east end.
- The own skew check on this database (placement wires) reads 0.598 ns at
  slow, 0.365 at fast and 0.456 at typical, against the limit of 0.6 ns.
  The ``cfg_clk`` registers are the latest.

.. code-block:: text

   step                      setup WNS   setup TNS   hold WNS   utilisation
   tree, before repair        -2.105    -155.386    -0.887 (slow)
   setup repair (slow)        -0.705     -46.978                57.8%
   hold repair (fast)                                +0.051      58.9%
   setup again (slow)         -0.656     -43.941                58.9%

The setup repair took 1,053 s and the second one 532 s. The worst paths
left are the angle unit's cycle counter into its operand selects.

Global route (``5_1_grt``). Adjustments of 0.65, 0.5 and 0.15 on Metal2,
Metal3 and above did not converge: each extra iteration took about a
minute. With 0.35, 0.25 and 0.05, 40 iterations still left an overflow of
366, 148 of it on Metal4 and 179 on Metal5. That overflow sits in the same
region and mostly on the queue's gated clock trees, which the clock layer
range keeps on Metal4 and Metal5. The stage now runs 15 iterations (overflow
381) and hands the rest to the detailed router. Global-route wires put
setup at -5.071 ns:

.. code-block:: text

   -5.071  u_bank_3.driving_reg/Q               u_rotator.y_0[20]_reg/D
   -4.837  u_bank_3.driving_reg/Q               u_xbar.sub[20]_reg/D
   -2.532  u_sequencer.stage_data[1][80]_reg/Q  u_output.g_entry[62].entry[39]_reg/D

Repair at this stage, ``repair_design`` with global-route wires, did not
finish its first pass in 20 minutes and was stopped. It is switched off
(``GRT_REPAIR``), so repair waits for the ECO on the routed database.

Detailed route (``5_2_route``). Antenna rounds at global route were
switched off as well (``GRT_ANTENNA_REPAIR``). After the first round of 331
diodes, the incremental route ran for over 20 minutes without an end. 174,174
filler cells went in before routing. The router's violations after each
iteration (about 26 minutes each on 8 threads):

.. code-block:: text

   iteration 0   82,902   (shorts: Metal5 21,075, Metal2 14,598, Metal3 10,037)
   iteration 1   39,017
   iteration 2   35,365
   iteration 3   17,242

Most of them are shorts in the congested south of the band. The global
router already reported 450 nets with antenna violations there.
``-droute_end_iter 4`` runs iterations 0 to 4, so a fifth iteration was
still running when this record was written. No routed database had been
written yet, so there is no GDS, and no own check or ``signoff run`` has
run on the layout. With this many violations the route would not come
clean in any case.

What this pass calls for:

- the output queue, which is 5,039 flops and 64 gated trees in one corner
  of the band: spread it along the south edge, or hold its words in an
  SRAM or in latches;
- the bus from the banks to the rotator, which is 2.4 mm long and now
  detours round the congestion;
- the angle unit's cycle-counter fan-out;
- the outline, which must grow to the 52% target. It is now derived from
  this pass's routed cell area (the plan's section Floorplan): a core of
  4405.92 by 1258.74 um in a die of 4426.08 by 1281.42 um;
- Metal5 at a track pitch of 0.42 um, below its line-to-via pitch of 0.62
  um, which may add to the Metal5 shorts.

full-2: second pass, on the outline fixed at RTL freeze
--------------------------------------------------------

The RTL is that of commit 21fd192, as in full-1. The core is 4405.92 by
1258.74 um (die 4426.08 by 1281.42 um), sized from full-1's routed cell
area at 52%. Global placement is now routability-driven. Every stage ran
on 8 threads, apart from detailed routing (14 threads, alone).

Placement. 3_2_place_global took 513 s and 3_3_place_detail 61 s; setup at
placement is +0.066 ns with hold -0.339 ns before the tree, 46% of the core
in cells and SRAMs. The routability rounds of the placer found a weighted
congestion of 1.06 to 1.14 and inflated the cells by under 0.1%, so the
placement differs little from one without them (an experiment with the
same outline and no routability rounds placed the same cloud and closed at
+0.06 ns).

Clock tree. The tree and its repairs took 350 s in all (full-1: 1,849 s):

.. code-block:: text

   step                      setup WNS   setup TNS   hold WNS   utilisation
   tree, before repair        -1.408    -109.469    -0.456 (slow)
   setup repair (slow)        +0.045       0.000    -0.452 (slow)
   hold repair (fast)         +0.854 (fast)         +0.074 (fast)
   setup again (slow)         +0.051       0.000    +0.091 (slow)   50.9%

The tree builder again put a chain of 24 delay buffers ahead of the
``cfg_clk`` gate (registers 2.555 ns late), and the flow removed all 24.
The SRAM clock buffers hang 269 to 877 um from their register-tree driver
(bank 7 farthest).

Global route (5_1_grt, 443 s). Adjustments 0.35, 0.25 and 0.05 as in
full-1 end with no overflow (full-1: 381):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          747129        239685           32.08%             0 /  0 /  0
   Metal3         1038994        427912           41.19%             0 /  0 /  0
   Metal4          840231         87267           10.39%             0 /  0 /  0
   Metal5         1507893        262557           17.41%             0 /  0 /  0
   TopMetal1       206602          5443            2.63%             0 /  0 /  0
   Total          4340849       1022864           23.56%             0 /  0 /  0

With global-route wires setup reads -0.877 ns (TNS -222.6 ns), on the
sequencer's stage register that feeds every queue entry, and hold -0.302
ns at the slow corner, at bank 5's ``A_DIN`` from the crossbar's hold
registers. The antenna check finds 240 nets. An experiment with the
adjustments of 0.65, 0.5 and 0.15 that the kit's notes suggest for faster
detailed routing did not converge: after 50 extra iterations (55 minutes
on 6 threads) 851 overflow were left, 606 of them on Metal4, which the
reserved chip tracks and the clock layer range already crowd.

Detailed route (5_2_route). 229,003 filler cells went in first. The first
try ran on 8 threads with up to 30 iterations; at 16 minutes an iteration
it could not end in the time left and was stopped during iteration 5. The
stage then ran alone on 14 threads and stopped after iteration 5. Both
runs gave the same counts. Iterations 0 to 3 took 9 to 12 minutes each on
14 threads, iterations 4 and 5 15 and 9 minutes; the late iterations kept
only two or three threads busy.

.. code-block:: text

   iteration 0   51,702   (shorts: Metal2 11,750, Metal5 8,083, Metal3 6,238)
   iteration 1   19,789
   iteration 2   17,349
   iteration 3    4,011
   iteration 4    2,632   (shorts: Metal2 973, Metal5 477, Metal3 451)
   iteration 5    2,027

The antenna check then found 187 nets. One round of repair put in 403
diodes and routed again in six more iterations (17,589, 7,794, 7,152,
5,949, 5,661 and 5,136 violations): legalising the diodes moved cells in
the crowded corner, and the router tore up much of it again. The stage
took 7,791 s in all and leaves 5,136 violations and 15 nets with antenna
violations:

.. code-block:: text

   Viol/Layer      Metal2 Metal3   Via3 Metal4 Metal5 To..l1
   Metal Spacing      934     63      0    100     90      2
   Short             1920    835      1    196    995      0

Every one of the 5,136 markers of ``route_drc.rpt`` lies in one corner,
x = 1,400 to 2,000 um and y = 0 to 600 um: the south mouth of the
corridor beside bank 3, where the output queue sits next to the ``pre_``
pins (1,905 markers in the 200 um square at x = 1,600, y = 200). 2,919
marker sources are output-queue nets. Global routing found no overflow
there, so its capacity model is too generous for that pin density.

Final views (6_final, 223 s with the GDS). The final database is
5_2_route; the ECO stage did not complete (below). Extracted timing:

.. code-block:: text

   corner  setup WNS   setup TNS   hold WNS   hold TNS
   slow     -1.186     -150.808     +0.026      0.000
   fast     +1.045        0.000     -0.107     -0.573

   -1.186  u_sequencer.stage_data[1][78]_reg/Q   u_output.g_entry[2].entry[25]_reg/D
   -0.107  u_output.g_entry[26].entry[36]_reg/Q  u_output.g_entry[8].entry[36]_reg/SCD  (fast)

The worst setup paths are the stage register's write bus to all 64 queue
entries, which detours round the crowded corner. The slow corner also has
19 slew violations (worst 3.19 ns against 2.51 ns, on buffers in the
corner and at clock gates of the queue) and fanout violations up to 18
against 8 on placement buffers. Utilisation is 51.2% (101,829 cells,
1,637,358 um2, with the SRAMs over 5,545,908 um2).

ECO (5_3_eco, run once beside the final views, on 6 threads). Hold repair
with both corners in one session read -1.366 ns at the scan input of
``u_regfile.step_reg``, which the final views at either corner alone do
not show: that is the ``cfg_clk`` latency effect of a session with both
corners. It inserted 18 buffers and stopped at -0.583 ns (RSZ-0064).
``repair_design`` then stopped with RSZ-0074 (a global route that reaches
2 of a net's 3 pins): the incremental global route was read from the
database, whose guides do not reach the antenna diodes added after
detailed routing. No ECO database was written.

Own checks on full-2 (``scripts/run_checks.sh``, on 6_final):

.. code-block:: text

   PASS scan_shift: 8 chains, spread 1 flops (shortest 1254, longest 1255, limit 4)
   PASS reset_sim: 13 control outputs known in reset and for 64 cycles after it
   PASS loop_cycles: loop shortest 7, longest 7, limit 8
   FAIL skew: worst slow 0.6566 ns (limit 0.6 ns)
   PASS utilisation: 0.5118 of the core (limit 0.52), cells 1.6374 mm2 + 8 SRAMs 1.2008 mm2 over 5.5459 mm2
   FAIL rules: trunk FAIL (6328 shapes off Metal4/Metal5 on 2817 trunk nets, 49407 pin access shapes);
        tracks PASS (0 shapes and 0 routing obstructions on 2305 tracks);
        padding FAIL (70 of 13389 padded cells short of a free site, 0 unplaced)
   PASS topmetal2: 0 shapes on TopMetal2 (layer 134, every datatype), top cell qru

Skew is 0.657 ns late and 0.594 ns early at the slow corner, from 2.858 to
3.514 ns over the 10,044 register and SRAM clock pins; the SRAMs span
0.151 ns and the ``cfg_clk`` registers 0.139 ns. The trunk shapes off
Metal4 and Metal5 show that the router's clock layer range does not hold
the trunk there (the plan's section Clock structure now says so). The 70
padded cells without a free site lie in the crowded corner; the antenna
round's diodes were legalised in a session without the padding set, which
is the likely cause. The SDC sets no
clock slew limit, so the own clock-slew check does not apply; sign-off's
clocks check judges the kit's limit.

Sign-off on full-2 (``signoff run signoff/qru.toml -j 9``, signoff 1.6d;
every check ran, and the figures below are its own lines, shortened). The
pending rows at that time still held the first pass's text, so each check
that passed shows as FAIL with "nothing fails under the pending row":

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  bench        15 of 15 items passed
   OPEN  structure    4 of 6: 2 constant outputs (axi_bresp[0], axi_rresp[0]) and
                      35 unread inputs (axi_*addr[1:0], axi_wdata[31:4], axi_wstrb[3:1]) not listed
   PASS  coverage     3 of 3 items passed
   OPEN  antenna      15 nets break an antenna rule, worst net30528 on Metal3 (ratio 252.37, at most 200)
   OPEN  grid         458706 supply pins are on no net of their kind (fillers, diodes)
   OPEN  electrical   7 of 19: slow slew 40 pins (worst 3.559 ns, at most 2.507),
                      slow capacitance 55 pins (worst 382.9 fF, at most 300),
                      typ slew 1 pin (an SRAM A_DIN, 0.509 ns), typ capacitance 28 pins
   OPEN  slack        37 of 42: setup func slow -1.9365 ns, 1267 of 20808 endpoints, 567.3 ns in all;
                      hold func typ -0.0547, func fast -0.0926 (17 endpoints), shift typ -0.0547
   OPEN  gatesim      0 of 24: BENCH FAIL pre_ word ... while no operation is expected (cycle 2)
   OPEN  clocks       11 of 13: clock slew typ 219.7 ps (at most 150) on 10 queue clock pins, func and shift
   OPEN  ir           the current of ANTENNA_403 and 402 more cannot be counted (supply pins on no net)
   OPEN  routing      4 of 15: Metal2 short 1069, spacing 554; Metal3 short 488; Metal4 short 94;
                      Metal5 short 594; 1103 shorts in the trace
   OPEN  lvs          9 of 10: 106 shorts, VDD with VSS among them
   PASS  mutants      2 of 2 items passed (2 survivors, listed above)
   passed under the old pending rows: rtl, equiv, crossings, placement, macros,
   power, corners, parasitics, sdc, constrained, exceptions
   drc: still running when this record was written, 70 minutes in; extra
   rule groups 1, 2, 3 and 5 had ended with 0 errors each, and later the
   front-end tables (activ to thickgateox) and the well tables with 0 items;
   the metal tables, extra groups 0 and 4 and the tiled checks were running

Sign-off's setup figure (-1.937 ns) is 0.75 ns below the flow's own
(-1.186 ns), since sign-off takes the slow corner's RC at 1.12 times the
extraction rules' capacitance.

After the run:

- ``structure``: the 35 unread inputs and 2 constant outputs are the
  interface's own (address bits 1:0 ignored, every writable bit in bits
  3:0, responses OKAY or SLVERR only) and are now listed under
  ``[[allow]]`` with those reasons; ``signoff run --only structure`` then
  passes its 7 items.
- ``grid`` and ``ir``: the final stage now runs global_connect. On final
  views rebuilt that way from the same 5_2_route, ``signoff run --only
  grid,ir,power`` passed all three: IR drop 0.151% (1.8 mV) with the feed
  at the 754 VDD and 684 VSS crossing points, power 69.74 mW (clock 17.95,
  macros 3.48).
- ``gatesim``: the bench counted ``pre_`` words from time zero, before the
  reset had acted, which sign-off's rules leave unjudged. It now counts
  them from its port monitor's start, four cycles into the reset; ``signoff
  run --only bench,gatesim`` on the full-2 netlists then passed all 24
  runs, on the synthesised and the final netlist.

What full-2 calls for, by class:

- DRC and LVS (routing): room for the output queue at the corridor's south
  mouth. Global routing saw no overflow there, so the cure is at
  placement: padding or a lower target density for the queue's cells, or
  a placement region that spreads the queue along the south edge, judged
  by the detailed router's markers in that corner.
- Setup: the sequencer's write bus to the 64 entries needs buffering that
  survives routing, which the ECO on extracted wires is for; it needs the
  global-route guides rebuilt after the antenna diodes (RSZ-0074) and its
  hold repair in single-corner sessions, since both corners in one session
  gave the ``cfg_clk`` latency effect.
- Hold (queue scan inputs, up to 93 ps at fast): the same ECO, hold first.
- Slew, capacitance and fanout: ``repair_design`` in the same ECO; the
  fanout misses are on placement buffers (up to 18 against 8).
- Clock slew (queue clock pins, 219.7 ps at typical) and skew (0.657 ns):
  the queue's gated trees in the crowded corner; both should follow the
  placement fix.
- Antenna (15 nets): repair at global route, where a round is cheaper, now
  that global routing ends without overflow.
- IR: passes (0.151%) once the fillers and diodes are on their nets.

full-3: third pass, the output queue given room
-----------------------------------------------

The RTL, outline and floorplan are those of full-2. The flow is that of
commit 102de81: the tree builder takes ``sg13g2_buf_8`` for the trunk and
``sg13g2_buf_4`` for leaf buffers, the output queue's cells carry two sites
of padding each side, global routing uses adjustments of 0.5, 0.4 and 0.1
with antenna rounds, and detailed routing runs until no violation is left.
Stages ran on 6 threads, detailed routing on 12. The final views are taken
from 5_2_route.

Why. In full-2 every routing violation lay in the corridor's south mouth.
Cell area per 200 by 100 um bin there was about 60% after placement and
up to 96% after the tree and its repairs: the tree and its repairs had added 4,784
``sg13g2_buf_16`` (217,000 um2, 13% of the cell area), 2,846 of them in
the 64 gated trees of the queue's entries, whose 76 registers each lie
spread over about 1,000 um along the ``pre_`` pins, and 2,560 hold delay
cells.

Placement (3_2_place_global 652 s, 3_3_place_detail 68 s): setup +0.066
ns, hold -0.339 ns before the tree, 46.1% of the core.

Clock tree (411 s in all):

.. code-block:: text

   step                      setup WNS   setup TNS   hold WNS   utilisation
   tree, before repair        -1.578     -74.783    -0.410 (slow)
   setup repair (slow)        +0.050       0.000    -0.410 (slow)   48.4%
   hold repair (fast)         +0.957 (fast)         +0.067 (fast)   49.0%
   setup again (slow)         +0.051       0.000    +0.076 (slow)   49.0%

The tree's buffers are now 3,818 ``sg13g2_buf_8``, 328 ``sg13g2_buf_4``
and 635 ``sg13g2_buf_16`` at the tree roots, 123,600 um2 in all (full-2:
217,000 um2). After the tree and its repairs the corner's densest bins
hold 70 to 88% of their area in cells (full-2: 84 to 96%).

Global route. Every variant started from the same tree database:

.. code-block:: text

   adjustments (M2, M3, above)   antenna rounds   overflow   setup WNS   setup TNS   hold WNS (slow)
   0.35, 0.25, 0.05              off              0          -0.733      -194.4      -0.191
   0.5, 0.4, 0.1                 off              0          -0.655      -147.6      -0.227
   0.65, 0.5, 0.15               off              0          -0.640      -109.1      -0.173
   0.5, 0.4, 0.1                 on               0          -0.708      -159.4      -0.164   (taken)
   0.65, 0.5, 0.15               on               stage failed: after 168 diodes one queue clock
                                                  gate lacked its padding (DPL-0033)

The taken variant (673 s) found 185 antenna violations and ended with none
after three rounds: 377 jumpers and 92 diodes. Its layer usage:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          578750        204649           35.36%             0 /  0 /  0
   Metal3          843959        362478           42.95%             0 /  0 /  0
   Metal4          770007         94979           12.33%             0 /  0 /  0
   Metal5         1413619        297810           21.07%             0 /  0 /  0
   TopMetal1       206602          3888            1.88%             0 /  0 /  0
   Total          3812937        963804           25.28%             0 /  0 /  0

A fourth variant placed with a target density of 0.44 routed at 0.65, 0.5
and 0.15 without overflow at -0.537 ns, but came out of the tree at -0.220
ns with 105,587 cells (4,600 more), and was not taken.

Detailed route (5_2_route, 2,446 s on 12 threads). 240,360 filler cells
went in first. The first run, bounded at iteration 5, was stopped after
iteration 2 and started again with the bound at 40:

.. code-block:: text

   iteration 0   37,149
   iteration 1    7,812
   iteration 2    6,334   (shorts: Metal2 1,873, Metal5 1,300, Metal3 374)
   iteration 3      113
   iteration 4        0

The antenna check then found 45 nets. One round put in 90 diodes and
routed again: 1,830, 457, 401, 9 and 0 violations. The flow's antenna check
leaves 4 nets.

Final views (6_final, 150 s; GDS 15 s). Extracted timing, at the kit's
nominal capacitance:

.. code-block:: text

   corner  setup WNS   setup TNS   hold WNS   hold TNS
   slow     -0.185       -4.956     -0.010     -0.017
   fast     +1.187        0.000     -0.050     -0.666

   -0.185  u_rotator.row_0_reg/Q                  u_rotator.carry_x_real_1[24]_reg/D
   -0.050  u_output.g_slot[0].slot[13]_reg/Q      u_output.g_entry[27].entry[36]_reg/SCD  (fast)

101,075 cells, 1,534,226 um2, 49.3% of the core with the SRAMs.

Own checks on full-3 (``scripts/run_checks.sh``, on 6_final):

.. code-block:: text

   PASS scan_shift: 8 chains, spread 1 flops (shortest 1254, longest 1255, limit 4)
   PASS reset_sim: 13 control outputs known in reset and for 64 cycles after it
   PASS loop_cycles: loop shortest 7, longest 7, limit 8
   FAIL skew: worst slow 0.8399 ns (limit 0.6 ns)
   PASS utilisation: 0.4932 of the core (limit 0.52), cells 1.5342 mm2 + 8 SRAMs 1.2008 mm2 over 5.5459 mm2
   FAIL rules: trunk FAIL (5831 shapes off Metal4/Metal5 on 2816 trunk nets, 48959 pin access shapes);
        tracks PASS (0 shapes and 0 routing obstructions on 2305 tracks);
        padding FAIL (18 of 13389 padded cells short of a free site, 0 unplaced)
   PASS topmetal2: 0 shapes on TopMetal2 (layer 134, every datatype), top cell qru

Skew grew from 0.657 to 0.840 ns: late arrivals run from 2.973 to 3.813 ns
over the 10,044 clock pins at slow (SRAMs 3.162 to 3.285 ns, the
``cfg_clk`` registers 3.299 to 3.514 ns). The cause has not been traced;
the tree's new buffer sizes are the one change on its path since full-2.

Sign-off on full-3 (``signoff run signoff/qru.toml -j 7 --record``,
signoff 1.6d, on the final views of 5_2_route; its own lines, shortened,
with the pending rows' text left out):

.. code-block:: text

   PASS  lock, design, size, bench, structure, placement, coverage, crossings,
         equiv, grid, macros, parasitics, corners, exceptions, constrained, sdc,
         gatesim, power, mutants, rtl, ir
   OPEN  antenna      4 nets break an antenna rule: net30686 on Metal4 at place30686/A
                      (ratio 235.73), u_xbar.hold_odd[31] on Metal3 at hold50503/A (302.65),
                      net30520 on Metal4 at place30520/A (334.42) and 1 more; at most 200
   OPEN  electrical   11 of 19: slow slew 16 pins, worst u_output.g_entry[12].u_gate.u_cell/GATE
                      3.064 ns (at most 2.507); slow capacitance 41 pins, worst fanout48017/X
                      364.3 fF (at most 300), u_bank_7.u_sram.u_macro/A_DOUT[21] 84.87 fF
                      (at most 64); typ capacitance 20 pins; fast capacitance 3 pins (SRAM A_DOUT)
   OPEN  slack        35 of 42: setup func slow -0.63151 ns, u_sequencer.stage_data[1][80]_reg/Q
                      to u_angle.operand_0[7]_reg/D, 443 of 20808 endpoints, 96.86 ns in all;
                      hold func fast -0.045711 (51 endpoints), typ -0.026465, slow -0.016905,
                      at queue scan inputs; shift mode alike
   OPEN  clocks       12 of 13: port_skew func slow core_clk 0.52573 ns (at most 0.5),
                      u_input.message_group[0]_reg/CLK at 2.904, mean 3.43
   FAIL  routing      6 of 7: nothing fails under the pending row qru:routing: remove the row
   FAIL  lvs          10 of 11: nothing fails under the pending row qru:lvs: remove the row

Routing and LVS are clean, and each fails only because its pending row
from full-2 was still listed. The run ended after 10,920 s, most of it in
two flat rule groups of the DRC deck (well and latch-up rules):

.. code-block:: text

   FAIL  drc          3 of 4: nothing fails under the pending row qru:drc: remove the row
                      note: density was not checked
   FAIL  record       0 of 1: nothing fails under the pending row qru:record: remove the row
                      note: 14 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL qru (not signed off): 22 passed; failed: routing, drc, lvs, record;
         open: antenna, slack, clocks, electrical

So full-3 is DRC clean as well; the four failed checks fail only on stale
pending rows, which are now removed. ``runs/signoff.csv`` holds this run's
figures. IR drop is 0.17% on VDD and 0.13% on VSS,
and power 61.9 mW (full-2: 69.7 mW, most of the difference in the clock
tree). Clock slew at the queue's clock pins, which failed in full-2, now
passes.

full-3e: the ECO's setup round on full-3
----------------------------------------

The flow of commit f3916da: ``make -C flow eco_setup`` on full-3's
5_2_route, then the final views and GDS from 5_3_eco_setup (``make -C flow
final gds FINAL_SOURCE=5_3_eco_setup.odb``), on 6 threads.

The round (5_3_eco_setup, 3,792 s) read full-3's wires extracted at 1.12
times the kit's capacitance (5_2_extract_slow, 57 s), which gave -0.632 ns
before repair, sign-off's figure for full-3. A fresh global route (no
overflow) started the incremental route. ``repair_design`` found 8 slew,
13 fanout and 45 capacitance violations and put in 27 buffers on 66 nets;
``repair_timing`` with a 0.1 ns margin resized 385 cells and swapped pins
on 325, ending at +0.075 ns on its own estimate with 2 endpoints inside the
margin (RSZ-0062). 1,403 nets lost their wires. The detailed route ran
7,399, 1,304, 1,070, 115, 82 and 0 violations; the antenna check then found
12 nets, one round put in 21 diodes, and the route ran 651, 84, 77 and 0.
The placement checks after the diodes and after the fill reported 16
padded cells without their free site (DPL-0033), and the stage went on.

Final views (6_final, 179 s; GDS 18 s), extracted at nominal capacitance:
setup -0.059 ns at slow (TNS -0.180), hold -0.026 ns at slow and -0.056 ns
at fast; 101,123 cells, 49.3% of the core.

Sign-off on full-3e (``signoff run signoff/qru.toml -j 10 --record``),
lines as they had reported when this was recorded:

.. code-block:: text

   PASS  lock, design, size, bench, placement, structure, coverage, crossings,
         equiv, grid, macros, mutants, gatesim, parasitics, corners, exceptions,
         constrained, sdc, power, routing, rtl, ir, lvs
   FAIL  antenna      1 of 2: nothing fails under the pending row qru:antenna: remove the row
   OPEN  electrical   11 of 19: slow slew 10 pins, worst _086734_/A1 2.547 ns (at most 2.507);
                      slow capacitance 41 pins, worst fanout52257/X 404.9 fF (at most 300),
                      u_bank_7.u_sram.u_macro/A_DOUT[21] 84.87 fF (at most 64);
                      typ capacitance 20 pins; fast capacitance 4 pins
   OPEN  slack        35 of 42: setup func slow -0.60388 ns, u_output.read_select[22]_reg/Q to
                      u_output.g_slot[0].slot[11]_reg/D, 165 of 20808 endpoints, 24.27 ns in all;
                      hold func fast -0.051231 (54 endpoints), typ -0.0372, slow -0.034349,
                      at queue scan inputs; shift mode alike
   OPEN  clocks       12 of 13: port_skew func slow core_clk 0.51551 ns (at most 0.5)
   not reported yet   drc

Against full-3 the antenna check is clean, setup TNS fell from 96.86 to
24.27 ns and the slew misses from 16 pins (worst 3.064 ns) to 10 (worst
2.547 ns). The worst setup path moved to the queue's read multiplexer into
the output slots, whose nets the round routed again; the round's own
extraction had shown the same -0.604 ns there after the route, so the
setup round needs a second pass of repair on its own routed wires. The
capacitance misses stay at 41 pins: the SRAM ``A_DOUT`` pins (limit 64 fF)
were not repaired, and buffer fanout52257 drives 404.9 fF. Hold is a few
ps worse; the hold round has not run.

Own checks on full-3e: scan_shift, reset_sim, loop_cycles (7), utilisation
(0.4935) and topmetal2 pass; skew 0.8200 ns fails, and rules fail with
5,976 trunk shapes off Metal4 and Metal5 and 4 padded cells without a free
site.

full-4: clock balance and hold rounds on full-3e
------------------------------------------------

The flow of commits 9c9f635 to 495afd9 on 6 threads (detailed route on
12), on full-3e's 5_3_eco_setup, which the flow of commit f3916da made:
``make -C flow eco_clock``, then ``make -C flow -j2 eco``. Each round read
its source's wires extracted in a session of its own at its corner's
capacitance scale (5_3_extract_slow, 84 s; 5_4_extract_slow and
5_4_extract_fast).

The clock round (5_4_eco_clock, at slow, 5,104 s) began at -0.604 ns
(TNS -24.27), sign-off's figure for full-3e. Its clock balance saw the
register arrivals at 3.057 to 3.933 ns (0.876 ns of skew) and put 13
sg13g2_buf_4 in series at 10 places (two ahead of the register tree's
first buffer, the rest on short trunk nets of both trees), which it
judged to leave 0.539 ns. The electrical repair buffered 41 drivers and
the slew-limited loads of 2 nets; ``repair_design`` then found 6 slew, 4
fanout and 33 capacitance violations on its own estimate and put in 18
buffers, and the second electrical pass the loads of one more net.
``repair_timing`` (0.15 ns margin) found 384 endpoints, put in 231
buffers, resized 107 cells and swapped pins on 134, ending at +0.140 ns on
its estimate with hold at -0.145 ns. 2,391 nets lost their wires; the
detailed route ran 15,005, 2,517, 2,061, 455, 88, 6, 6 and 0 violations;
the antenna check found 32 nets, one round of diodes followed, and the
route ran 2,738, 415, 311, 27, 2, 2 and 0. 3 nets were left over the
antenna ratio, and the placement checks reported padded cells without
their free site (DPL-0033). On its own extraction after the route: setup
-0.291 ns (TNS -1.534) on the queue's read multiplexer
(``u_output.read_select[33]_reg`` to ``g_slot[0].slot[66]_reg``, whose
path runs through buffers that the round's ``repair_design`` put in and
that the placement estimate read short), hold -0.134 ns at slow at bank
2's ``A_DIN`` pins from the crossbar, 1 SRAM ``A_DOUT`` pin over its
capacitance limit; 101,559 cells, 49.4% of the core.

Register clock arrivals on 5_4_eco_clock at slow, extracted at 1.12 times
the nominal capacitance (an analysis session, not an own check): 3.494 to
3.935 ns over 10,036 flops, 0.442 ns of skew, against 3.057 to 3.933 ns
on 5_3_eco_setup.

The hold round at slow (5_5_eco_hold_slow, 452 s, with the setup margin
raised to 0.4 ns) buffered 1 more driver, let ``repair_design`` put in 26
buffers (2 slew, 11 fanout and 13 capacitance violations on its
estimate), found 691 setup endpoints inside the margin and put in 357
buffers, resized 309 cells and swapped pins on 283, ending at +0.152 ns
on its estimate; hold repair then found 26 endpoints and put in 24
buffers, ending at +0.035 ns. It wrote its database with 3,101 nets
unrouted. The hold round at fast read it with 5_4's wires extracted at
0.88: setup +1.021 ns and hold -0.06 ns there; its start route left 4
gcells over capacity by one track and stopped (GRT-0116), and, started
again with congestion allowed, it found 218 hold endpoints, put in 27
buffers (+0.030 ns on its estimate) and sent 1,099 more nets to the
detailed route. That route ran 15,765, 4,027 and 3,747 violations and
stopped in its fourth iteration's post-processing with DRT-0206
(checkConnectivity breaks on nets ``_001394_``, ``_001513_`` and
``drive_net52308``, the net from bank 4's ``A_DOUT[52]`` to the clock
round's new drive buffer, "1 pin not visited"), after 2,900 s. The hold
rounds' databases are therefore not in the final chain, and their repairs
are not in full-4's layout.

The hold rounds were then started again with a detailed route each (the
flow of commit 897035b, ``nice -n 10 make -C flow eco`` beside the sign-off
run's DRC). The slow round repeated its repairs to the same figures and
sent the same 3,101 nets to its own detailed route, which passed the
iteration where the shared route had stopped and ran 20,698, 4,814, 4,055,
1,444, 1,204, 1,121, 1,079, 851, 680, 586, 239, 44 and 28 violations in
about two and a half hours; it was stopped in its 13th iteration with the
session, so neither hold round has a database yet.

Final views of full-4, from 5_4_eco_clock (6_final and 6_final_fast with
the GDS, 267 s), extracted at sign-off's capacitance scales:

.. code-block:: text

   corner  setup WNS   setup TNS   hold WNS   hold TNS
   slow     -0.291       -1.534     -0.134     -0.856
   fast     +1.021        0.000     -0.127     -4.156

Own checks on full-4 (``scripts/run_checks.sh``, on 6_final, with the
SPEFs at sign-off's capacitance scales):

.. code-block:: text

   PASS scan_shift, reset_sim, loop_cycles (7)
   PASS skew: worst 0.4417 ns at slow (limit 0.6 ns) over 10044 clock pins with 8 SRAMs
        (slow 0.4417, fast 0.2077, typ 0.2723 ns)
   PASS utilisation: 0.4944 of the core (limit 0.52), cells 1.5413 mm2 + 8 SRAMs 1.2008 mm2 over 5.5459 mm2
   FAIL rules: trunk FAIL (6457 shapes off Metal4/Metal5 on 2829 trunk nets, 48824 pin access shapes);
        tracks PASS (0 shapes and 0 routing obstructions on 2305 tracks);
        padding FAIL (17 of 13389 padded cells short of a free site, 0 unplaced)
   PASS topmetal2

Sign-off on full-4 (``signoff run signoff/qru.toml -j 12 --record``,
signoff 1.6d), its lines shortened, with the pending rows' text left out:

.. code-block:: text

   PASS  lock, design, size, bench, coverage, structure, placement, crossings,
         equiv, grid, macros, mutants, gatesim, parasitics, corners, power,
         exceptions, constrained, sdc, routing, rtl, ir, lvs
   FAIL  antenna      0 of 1: 3 nets break an antenna rule: net30642 on Metal3 at
                      u_bank_2.u_sram.u_macro/A_DIN[48] (ratio 424.27, at most 200.00),
                      net35421 on Metal3 at place35420/A (211.90), net52326 on Metal3
                      at _084390_/A (238.38)
   OPEN  electrical   15 of 19: capacitance func and shift, slow and typ: 1 pin,
                      u_bank_1.u_sram.u_macro/A_DOUT[6] 72.05 fF at slow, 64.86 fF at typ
                      (at most 64)
   OPEN  slack        34 of 42: setup func slow -0.29093 ns,
                      u_output.read_select[33]_reg/Q to u_output.g_slot[0].slot[66]_reg/D,
                      15 of 20808 endpoints, 1.534 ns in all; hold func slow -0.13373
                      (16 endpoints), typ -0.11961 (28), fast -0.12702 (110), at SRAM
                      A_DIN pins from u_xbar; shift mode alike; removal shift fast
                      -0.022905 ns, axi_aresetn to u_regfile.irq_enable[3]_reg/RESET_B
   FAIL  clocks       13 of 14: nothing fails under the pending row qru:clocks: remove the row
   PASS  drc          3 of 3, 11,905 s; note: density was not checked
   PASS  goals
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL qru (not signed off): 25 passed; failed: antenna, clocks;
         open: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

Against full-3e: setup TNS fell from 24.27 to 1.534 ns and the failing
endpoints from 165 to 15; the capacitance misses from 41 pins to 1 and the
slew misses from 10 to none; port skew passes, so the clocks row is now
removed. Hold is worse, at the SRAM inputs that the delayed register tree
now captures later, and the antenna check fails on the 3 nets that the
clock round left. IR drop is 0.17% on VDD and 0.14% on VSS, power 62.2 mW
(full-3e: 62.0 mW), and the DRC of full-4's layout is clean.
``runs/signoff.csv`` holds this run's figures.

full-5: the hold round on full-4
--------------------------------

The flow of this commit on 6 threads (detailed route on 12), on full-4's
5_4_eco_clock: ``make -C flow eco``, then ``make -C flow final gds``.

Hold views at fast of 5_4_eco_clock (5_4_hold_fast_func and
5_4_hold_fast_shift, 62 s each, its wires extracted at 0.88): 372
endpoints under 0.05 ns in the functional mode and 403 in shift.

The hold round (5_5_eco_hold, at slow, 3,110 s) began at -0.291 ns (TNS
-1.534) and hold -0.134 ns, on 5_4's wires extracted at 1.12. The
electrical repair buffered 1 driver; ``repair_design`` found 2 slew, 11
fanout and 13 capacitance violations on its estimate and put in 26
buffers. ``repair_timing`` (0.2 ns margin) found 329 endpoints, put in 102
buffers, resized 92 cells and swapped pins on 97, ending at +0.188 ns on
its estimate. The hold views raised the hold uncertainty of 317 capture
clock pins, by up to 0.358 ns, and left out 31 endpoints (from the delayed
ports); hold repair then found 312 endpoints at -0.440 ns and put in 74
buffers, ending at +0.030 ns. 32 input ports got a delay cell, and 35 AXI
inputs that the design does not read got none. Legalised with the 101,477
unchanged cells locked and then once more with all free (max displacement
25.8 um), 1,174 nets lost their wires. The detailed route ran 4,172, 877,
766, 19 and 0 violations in 16 minutes; the antenna check found 16 nets,
25 diodes went in, and the route ran 681, 84, 63 and 0. 2 nets stayed over
the antenna ratio (``net30642`` on Metal3 at bank 0's ``A_DIN[48]``,
ratio 447.31; ``u_xbar.hold_even[24]``), and the placement checks after the
diodes reported 8 padded cells without their free site (DPL-0033). On
its own extraction after the route, at slow: setup -0.116 ns (TNS -0.923)
on the output queue's read multiplexer
(``u_output.read_select[10]_reg`` to ``g_slot[0].slot[15]_reg``) and in
the rotator (``u1_0[0]_reg`` to ``carry_y_imag_1[16]_reg``), hold
+0.150 ns, and bank 4's ``A_DOUT[17]`` at its capacitance limit; 102,033
cells, 49.6% of the core.

Before it, the same round legalised without locking moved the
neighbours of its new cells, and 3,297 nets lost their wires; its
detailed route ran 20,685, 5,368, 4,521 and 1,843 violations in 35
minutes and was stopped for the locked legalisation. The first locked
attempt stopped at the placement check (39 padded cells without their
free site next to locked neighbours), which the second legalisation pass
mends. An earlier start with a plain hold margin of 0.35 ns at slow found
2,327 endpoints and put in 1,773 hold buffers, and stopped on an error in
the port step; that margin was not used.

Final views of full-5, from 5_5_eco_hold (6_final and 6_final_fast with
the GDS, 289 s), extracted at sign-off's capacitance scales:

.. code-block:: text

   corner  setup WNS   setup TNS   hold WNS   hold TNS
   slow     -0.116       -0.923     +0.150      0.000
   fast     +1.019        0.000     +0.024      0.000

The closing round on full-5 (5_6_eco_close, the flow of commit d21a7ae,
``nice -n 10 make -C flow -j2 eco_close`` beside full-5's sign-off run;
hold views of 5_5 at fast: see its log) buffered bank 2's ``A_DIN[48]``
ahead of the pin and left 1 other antenna pin to its antenna rounds. Its
first pass buffered 1 driver over its capacitance limit, let
``repair_design`` put in 4 buffers, found 203 setup endpoints and put in
45 buffers, resized 33 cells and swapped pins on 76; the hold views raised
84 capture clock pins by up to 0.340 ns and hold repair put in 18
buffers. Its second pass, on the first's legal places, put in 62 setup
buffers and resized 55 cells, and raised the same pins by up to 0.925 ns
(the raise worked out again on the new slow slack against the views'
stale fast slack; commit 879df33 reuses the first pass's raise) for 15
more hold buffers. 538 nets lost their wires; the detailed route ran
1,988, 422, 346 and 0 violations; the antenna check found 5 nets, one
round of diodes followed and left none. On its own extraction: setup
-0.095 ns (TNS -0.373) on the rotator (``u1_0[0]_reg`` to
``carry_y_imag_1[16]_reg``, through an ``sg13g2_o21ai_1`` driving 68 fF at
a slew of 1.04 ns, with the capture clock 0.33 ns before the launch clock)
and the queue's read multiplexer, hold +0.155 ns, no antenna net. Its
database was then lost: commit 879df33 edited eco.tcl while the session
was reading it, the session stopped on the changed text after it had
written the database, and make deleted the target of the failed recipe.
It was started again on the flow of commit 879df33.

Not run
-------

The full ``signoff run`` on full-2's final views rebuilt with global_connect
was started with ``--record`` (signoff 1.6d, -j 3) and stopped after about
140 minutes, once full-3 had a routed database. By then lock, design, size,
structure, placement, crossings, equiv, bench, parasitics, corners,
coverage, power and grid had passed, and antenna (15 nets), electrical (7
of 19), slack (37 of 42) and lvs (106 shorts) were open with full-2's
figures; the other checks had not reported. It wrote no record.

Before full-3e, the ECO's setup round ran twice and wrote no database: the
first run read a script that was edited while it ran and stopped on the
edit, and the second stopped at the placement check after the fill
(DPL-0033: 16 padded cells without their free site after the antenna
round's diodes), after its detailed route had ended with no violation.
That check is now reported without stopping the stage. The hold round has
not run. The sign-off run on full-3e was stopped with its session while
its DRC check was running: that check and the record were not reported,
and ``runs/signoff.csv`` kept full-3's figures until full-4's run.

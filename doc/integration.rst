Integration notes
=================

The slice ``qru`` is a hard block that the chip places four times, one
for each quarter of the 256 tone groups. These notes give what the chip
team needs to place, power, clock and time it. The ports, messages and
registers are in the Surgut-QRU interface note, and the structure in the
Surgut-QRU plan. Figures come from the final layout of run full-11 unless
a line says otherwise; run full-12, the rebuild of release 1.0.1, made the
same final database byte for byte.

Placement in the chip
---------------------

- The block is a strip of 4426.08 x 1281.42 um with an aspect ratio of
  3.5:1. The estimator abuts the north long edge and the precoder the
  south long edge.
- The ``est_`` pins are on the north edge and the ``pre_`` pins on the
  south edge, both over the central corridor between x = 1658.88 and
  2767.68 um. AXI4-Lite, ``cfg_``, the clock, the resets and the test
  ports are on the west short edge, between y = 368.76 and 1013.88 um.
  The east edge has no pins.
- Signal pins are 0.2 um wide and 1 um deep, on Metal2 at the long edges
  and on Metal3 at the west edge. Each pin's position is in the section
  Pin positions below.
- The abstract blocks Metal1 to TopMetal1 over the whole die, except the
  reserved Metal4 tracks, where it blocks only the block's own Metal4
  shapes. TopMetal2 belongs to the chip, and the block draws nothing on
  it.

Reserved Metal4 tracks
----------------------

Every fourth Metal4 track outside the SRAMs and their 30 um halos is left
to the chip's routes between the two neighbours. The block's Metal4 grid
has a track every 0.48 um from x = 0.48 um, and the reserved tracks are
the third of it and every fourth after, at x = 1.44 + 1.92 n um. The
flow's rule stage covers them with routing obstructions while the block
is routed, and removes the obstructions in the final database.

.. list-table::
   :header-rows: 1

   * - region
     - x (um)
     - y extent (um)
     - tracks
   * - corridor, between banks 2/3 and 4/5
     - 1669.92 to 2756.64
     - 0 to 1281.42, the full height
     - 567
   * - under and over the SRAM rows
     - 1.44 to 1668.00 and 2758.56 to 4425.12
     - 232.68 to 1048.74, between the halos
     - 1,738
   * - all
     - 1.44 to 4425.12, pitch 1.92
     -
     - 2,305

The chip routes these tracks with the kit's minimum Metal4 wire of
0.2 um. The abstract leaves 0.34 um free of obstruction on each side of
each track's centre, which is the wire's half width and 0.24 um, the
kit's spacing next to a shape wider than 0.39 um over a run of 1 um or
more. A block shape that reaches into that room (a via pad, whose run
beside the track is under 1 um) is obstructed on its own; the kit's
spacing beside it is 0.21 um, so the wire on the track stays legal.

The views folder, ``build/flow/views``, holds the list of every span as
the rule stage wrote it (``reserved_tracks.txt``, x and the low and high
y in um), and the rule report (``rules.txt``). On run full-11 the report finds no block shape and
no obstruction on any of the 2,305 tracks, and padding holds (0 of 13,389
padded cells short of a free site). Its clock trunk section fails, an
open item of the block: 504 trunk shapes off Metal4 and Metal5 beyond
pin access (run full-5 had 6,465, and 5 of 13,389 padded cells without
a free site beside them).

Power
-----

The block's supply pins are its TopMetal1 vertical straps, 2.2 um wide.
VDD has 58 straps and VSS 57, each net every 76.8 um, the first VDD strap
at x = 29.28 um and the first VSS strap at x = 67.68 um. The table in the
section Pin positions gives their extent.

The chip's TopMetal2 straps run east-west over the block, VDD and VSS
alternating, each net every 100 um. The first VDD strap lies 25 um and
the first VSS strap 75 um above the core's south edge, at y = 36.34 and
86.34 um. They feed the block at their crossings with the TopMetal1
straps of their net, 754 points on VDD and 684 on VSS.

Sign-off holds the block's static IR drop to 3% of the supply on each
rail, with the feed at exactly those crossings. Run full-11 read 0.164% on
VDD and 0.169% on VSS, and 65.05 mW on the workload. The drop in the chip's
grid down to TopMetal2 comes on top of the block's share. A different
strap pitch or offset changes the feed points, and the block's figure
holds only after the feed points of the sign-off configuration are
rewritten (``make power-sources``) and sign-off has run again.

Clocks
------

``clk`` is the only clock input, at 115 MHz (8.696 ns) in functional mode
and 20 MHz in scan shift. The table gives the clock tree's arrivals in
run full-11, from an ideal edge at the ``clk`` pin, at sign-off's
capacitance scales and without derates, as the Liberty views count them.

.. include:: clocks.rst

- The chip's tree should treat the block's ``clk`` pin as a sink with an
  insertion delay of 3.110 to 3.441 ns at slow and 1.333 to 1.493 ns at
  fast. The Liberty views carry the same figures as the pin's minimum and
  maximum clock tree path.
- ``clk`` drives a load of 0.109 pF at slow (0.091 pF at fast; run full-5,
  not read again on full-11), mostly
  the unloaded Metal5 feed from the west pin to the root at the centre of
  the band.
- ``cfg_clk`` is made inside by the divider's clock gate, which passes
  every second rising edge of ``clk``. Its registers lie within the
  spread of the ``core_clk`` registers, so ``cfg_clk`` rises with the same
  ``clk`` edge as ``core_clk`` on those cycles.
- ``cfg_phase`` is the divider's toggle register, high in the core cycle
  that ends with a ``cfg_clk`` rising edge. A master of the control port
  on ``clk`` uses it as its clock enable. It samples the AXI4-Lite outputs
  and changes its inputs only at the end of a core cycle with
  ``cfg_phase`` high, which gives those paths two ``clk`` cycles. At the
  chip these paths take a multicycle of 2 for setup and 1 for hold.

The table is generated by ``scripts/clock_table.py``. To refresh it and
the pin tables after a new run, use
``make -C flow integration_tables RUN=name``.

Resets
------

.. list-table::
   :header-rows: 1

   * - port
     - reset
     - synchroniser
     - minimum length
   * - ``rst_n``, active low
     - the core
     - two stages on ``core_clk``
     - 8 ``clk`` cycles, with ``clk`` running
   * - ``axi_aresetn``, active low
     - the configuration, in the register file
     - two stages on ``core_clk``
     - 8 ``clk`` cycles, with ``clk`` running

Both resets are asynchronous. Two of the 8 cycles serve the synchroniser
and one the phase alignment of the configuration reset, and the rest is
margin for the masters, which see the ready outputs fall within three
cycles. The block bounds each reset's path from its pin to the
synchroniser to one core period and has no hold check on it. In scan
shift the resets bypass their synchronisers and drive the registers
directly, so the tester changes them only between shift cycles.

Port budgets
------------

Each budget is the time outside the block, in ns, counted from the mean
clock arrival at the block's registers. The written SDC of each mode
names the register clock pin nearest that mean at the slow corner. The minimum delay outside
is 0 on every port, and every input is driven by an ``sg13g2_buf_4`` and
every output loaded with 10 fF. The clock uncertainty is 0.26 ns for
setup and 0.05 ns for hold, with derates of 0.95 early and 1.05 late.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - functional, in and out
     - shift, in and out
   * - ``est_data``, ``est_first``, ``est_valid``, ``est_ready``
     - ``core_clk``
     - 3.5
     - 10.0
   * - ``pre_data``, ``pre_addr``, ``pre_valid``, ``pre_ready``
     - ``core_clk``
     - 4.3
     - 10.0
   * - AXI4-Lite inputs and outputs, ``cfg_irq``
     - ``cfg_clk``, in shift ``core_clk``
     - 7.0 of 17.392
     - 10.0
   * - ``cfg_phase``
     - ``core_clk``
     - 7.0
     - 10.0
   * - ``scan_in``, ``scan_en``, ``test_mode``, ``scan_out``
     - ``core_clk``
     - 1.739, 20% of the period
     - 10.0, 20% of the period
   * - ``rst_n``, ``axi_aresetn``
     - asynchronous
     - at most one period from the pin to the synchroniser, no hold
     - 10.0

Scan
----

Scan shift holds ``scan_en`` and ``test_mode`` high, with ``clk`` at
20 MHz. Every clock gate is then open and the divider's gate passes
``clk``. In functional mode both must be held at 0. The eight chains are
stitched by placement along the strip, and the SRAMs are not scanned.

.. list-table::
   :header-rows: 1

   * - chain
     - input
     - output
     - flops
   * - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - 1,255
   * - 1
     - ``scan_in[1]``
     - ``scan_out[1]``
     - 1,254
   * - 2
     - ``scan_in[2]``
     - ``scan_out[2]``
     - 1,255
   * - 3
     - ``scan_in[3]``
     - ``scan_out[3]``
     - 1,254
   * - 4
     - ``scan_in[4]``
     - ``scan_out[4]``
     - 1,255
   * - 5
     - ``scan_in[5]``
     - ``scan_out[5]``
     - 1,254
   * - 6
     - ``scan_in[6]``
     - ``scan_out[6]``
     - 1,255
   * - 7
     - ``scan_in[7]``
     - ``scan_out[7]``
     - 1,254

A full load therefore takes 1,255 shift cycles, 62.75 us at 20 MHz. The
flow's scan chain report lists each chain's first and last flop.

Views
-----

``make -C flow views`` writes the hand-off views from the final database
into ``build/flow/views``, each in a session of its own, and then runs the
two checks of the views. ``make -C flow views_check`` runs the checks and
builds only the views that they read.

.. list-table::
   :header-rows: 1

   * - file
     - view
   * - ``qru.gds``
     - the final GDS, streamed after the last edit
   * - ``qru.lef``
     - the abstract, with the reserved tracks free
   * - ``qru_slow.lib``, ``qru_fast.lib``
     - timing models at 1.08 V, 125 C and at 1.32 V, -40 C
   * - ``qru.v``, ``qru_power.v``
     - the final netlist without and with supply pins, fill cells left out
   * - ``qru_slow.spef``, ``qru_fast.spef``
     - parasitics at 1.12 and 0.88 times the kit's nominal capacitance, as
       sign-off takes them
   * - ``qru_func.sdc``, ``qru_shift.sdc``
     - the constraints of each mode as built, with the reference pins named
   * - ``reserved_tracks.txt``, ``rules.txt``
     - the reserved tracks and the rule report
   * - ``check_lef.txt``, ``check_liberty_slow.txt``, ``check_liberty_fast.txt``
     - the reports of the views' checks

Abstract
~~~~~~~~

Each signal pin carries its net's metal area inside the block on each
layer, the gate area of the cells on its net for an input, and the
diffusion area of its driver and of any antenna diode for an output or a
protected input. The 35 inputs that no cell reads have neither.

The check of the abstract holds it to the final layout. It compares the
size, and every pin with its direction, layer, shapes and antenna areas
on its own net. It finds every reserved span free of obstruction, and
every one of the block's shapes on a routing layer under an obstruction
or a pin. Beside a reserved track it allows the kit's 0.21 um to an
obstruction that is 0.39 um wide or less, or that runs along the track
for under 1 um, and 0.24 um otherwise. On run full-11 it passes every
section, with 5,559,574 block shapes covered. It failed on two earlier
runs. On full-8b a via pad lay 5 nm inside
the room cut out beside a reserved track, outside the obstructions; such
shapes are now obstructed on their own. On full-9 the check failed a
0.2 um wide wire 0.235 um from a track, under a rule that did not yet
weigh the width.

Timing models
~~~~~~~~~~~~~

Each Liberty view is written in a session with its corner alone loaded,
from the functional SDC without the port drive, since the model would
otherwise count the clock port's driving cell into every arc. It holds
the functional mode only.

- Setup and hold count from the ``clk`` edge at the pin and include the
  insertion delay. Clock-to-output is a table over the output's load.
  Neither includes the derates or the clock uncertainty, which the chip
  applies.
- The AXI4-Lite ports' arcs count from ``clk`` too, since a clock made
  inside gives its ports no arc. They hold for the ``clk`` edges on which
  ``cfg_clk`` rises, with the multicycle of the section Clocks.
- Each reset has a setup arc to its synchroniser's first stage and no
  hold arc.
- ``scan_en`` and ``test_mode`` have no arcs, since the functional mode
  holds them at 0. The scan ports have their functional arcs. Shift is
  timed by the shift SDC alone.
- The clock-to-output of each output is its latest path. The earliest
  path can be much sooner, by up to 2.62 ns at slow and 0.99 ns at fast
  on run full-8b (``pre_data[32]``, 1.60 ns after the ``clk`` edge at fast
  against the model's 2.57 ns). For hold at the chip, use the earliest figures, which
  the Liberty check's report of the fast corner lists for every output.

The check of each Liberty view times the final netlist with that
corner's SPEF and compares every setup, hold and clock-to-output figure
at every port with the Liberty, at 10 fF on each output. It allows 0.01
ns. On run full-11 all 678 figures of each view agree within 0.0005 ns at
slow and 0.0004 ns at fast, as on runs full-5 and full-8b.

Pin positions
-------------

.. include:: pins.rst

Estimator duties
----------------

- Keep every correction inside the scaling bound of the interface note.
- Reload every group after a core reset, which clears the loaded map.
- Reload each group's factors as the section Factor reload below says.

Factor reload
-------------

The estimator must reload a group's factors at the interval that the
Surgut-QRU plan gives in its section Accuracy, and sooner, before the
group's next correction, once its own check of an update's factors finds
the limits given there passed. No reload interval longer than one update
keeps every group within them. Each update sends all of Q' and every R'
word that can be non-zero on the ``pre_`` port, so the check needs no
read of the banks: it forms Q'^H Q' - I from the update's Q words, and
Q'R' - A against the estimator's own floating-point track of A, the
loaded product plus every correction sent since.

These loads and corrections can pass the limits within a few updates, and
call for the early reloads:

- corrections along a column of A, most on factors with exact zeros, such
  as Q = I or a signed permutation with R diagonal;
- successive corrections on one column of A, repeated or not.

Random factors with random corrections pass them seldom: the model's test
of random updates stays within them, and the plan gives the largest
figures of a longer run of such corrections. The plan also gives the
causes, the largest errors that a search found for each count of
updates, and a derived bound on Q.

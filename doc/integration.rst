Integration notes
=================

The slice ``qru`` is a hard block that the chip places four times, one
for each quarter of the 256 tone groups. These notes give what the chip
team needs around it. The ports, messages and registers are in the
Surgut-QRU interface note, and the structure in the Surgut-QRU plan.

Placement in the chip
---------------------

- The block is a strip with an aspect ratio of 3.5:1. The estimator
  abuts the north long edge and the precoder the south long edge.
- ``est_`` pins are on the north edge and ``pre_`` pins on the south edge,
  both over the central corridor. AXI4-Lite, ``cfg_``, the clock, the
  resets and the test ports are on the west short edge.
- Every fourth Metal4 track outside the SRAMs and their 30 um halos is
  free of block shapes, for the chip's routes between the two neighbours.
  The reserved tracks are listed by the flow in
  ``build/flow/reports/reserved_tracks.txt``.
- TopMetal2 belongs to the chip. The block draws nothing on it.

Power
-----

The block's supply pins are its TopMetal1 vertical straps, VDD and VSS,
each net every 76.8 um. The chip's TopMetal2 straps run east-west over
the block, VDD and VSS alternating, each net every 100 um, the first VDD
strap 25 um and the first VSS strap 75 um above the core's south edge.
They feed the block at the crossings with the straps of their net. The
block's share of the static IR drop is 3% of the supply on each rail,
measured with the feed at those crossings (``signoff/qru.power.toml``,
written by ``scripts/power_sources.py``).

Clocks and resets
-----------------

``clk`` is the only clock input, at 115 MHz. ``cfg_clk`` is made inside
and is synchronous to it. A master of the control port on ``clk`` uses
``cfg_phase`` as its clock enable. Each reset must be held low for at
least 8 ``clk`` cycles with ``clk`` running.

In scan shift (``scan_en`` and ``test_mode`` high, ``clk`` at 20 MHz)
every clock gate is open and the resets bypass their synchronisers. There
are eight chains from ``scan_in[7:0]`` to ``scan_out[7:0]``. The SRAMs are
not scanned.

Estimator duties
----------------

- Keep every correction inside the scaling bound of the interface note.
- Reload a group's factors at least every 40 updates of that group, as
  given under Factor reload.
- Reload every group after a core reset, which clears the loaded map.

Views
-----

The hand-off views (GDS, LEF abstract with the reserved tracks free,
Liberty at the slow and fast corners, netlist, SPEF and SDC) are not built
yet. The SDC for each mode is in ``constraints/``.

Factor reload
-------------

The estimator reloads a group's factors at least every 40 updates of that
group. A bias in the angle unit makes Q drift from unitary, and the error
of Q*R against the sum of the corrections grows as well. The plan's
section Accuracy bounds the two at 48 and 32 LSB and gives the command
that measures them. Over 40 random runs the earliest passes of these
bounds come after 51 and 64 updates, and within 40 updates the worst
values are 39 and 31 LSB. A load takes 65 estimator words and a correction
9, so reloads at this interval add about 18% to the estimator traffic of a
group.

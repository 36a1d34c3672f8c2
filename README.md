# Surgut-QRU

Surgut-QRU is one QR tracker slice of a G.fast vectoring chip. It keeps the
unitary factor Q and the upper-triangular factor R of 64 tone groups for an
eight-port line set, and applies each rank-one correction (u, v) from the
channel estimator with the Givens update, so that Q'R' = QR + uv^H. It is
one flat block, `qru`, in IHP SG13G2 for 115 MHz at the slow corner, with
eight 512x64 SRAM banks, a ten-multiplier complex rotator, an angle unit, a
bank crossbar, a sequencer and an AXI4-Lite register file.

![routed layout](runs/full8.png)

The picture is the final layout of run `full-8` (see `runs/runs.rst`):
even banks along the north edge in R0, odd banks along the south edge in
MX, the corridor between banks 2/3 and 4/5, and the routed logic in the
band.

## Targets and results

The figures come from run `full-8`: `make signoff SIGNOFF_ARGS=--record`
from an empty `build/` at commit eebf4a9, the flow in 3.04 h and
`signoff run signoff/qru.toml` (signoff 1.6d) with the own checks in
0.59 h. It ended SIGNOFF FAIL: not signed off. The function figures
(bench, coverage, mutants) come from the same run.

RTL freeze: the RTL is frozen at commit 21fd192, and `rtl/` has not changed
since. The outline is derived from the first pass's routed cell area of
1,680,753 um2 at 52% utilisation (the plan's section Floorplan): a core of
4405.92 x 1258.74 um in a die of 4426.08 x 1281.42 um, set in the flow as
`CELL_AREA`.

| target | specification | measured | source |
|---|---|---|---|
| update throughput | at most 256 cycles per update | 227 | bench `+test=workload`, sign-off bench check, run `full-8` |
| read-rotate-write loop | at most 8 cycles | 7 on the final netlist | own check `scripts/loop_cycles.sh`, run `full-8` |
| core clock | 115 MHz at slow, 1.08 V, 125 C | setup WNS -0.180 ns, 15 endpoints, TNS -0.863 ns (sign-off slack) | run `full-8` |
| hold | met at every corner | met at slow, typical and fast in both modes, removal and output hold too; worst +0.018 ns (sign-off slack) | run `full-8` |
| skew within core_clk | at most 0.6 ns | 0.336 ns at slow, 0.164 at fast, 0.211 at typical | own check, run `full-8` |
| clock pin slew | at most 150 ps at typical | 163.08 ps at 3 of 10,036 register clock pins (one leaf net of the output queue) | sign-off clocks check, run `full-8` |
| port skew | at most 0.5 ns | 0.120 ns at slow (core_clk, functional) | sign-off clocks check, run `full-8` |
| cells | 75,000 planned at synthesis (the plan's section Size) | 74,375 after synthesis, 107,158 in the final layout | run `full-8` |
| die area | at most 5,672,000 um2 | 5,671,670 um2 | sign-off goals, run `full-8` |
| utilisation | 52% of the routed design | 51.12% | own check, run `full-8` |
| outline | 3.5:1 strip | 4426.08 x 1281.42 um die, 4405.92 x 1258.74 um core | plan |
| routing | no overflow, no DRC | global route: no overflow; detailed route: no violation; sign-off routing check: clean, no open | run `full-8` |
| LVS | clean | clean (the SRAMs as the kit's black boxes) | run `full-8` |
| DRC | clean | 1 violation: M2.b, a Metal2 notch at (3308.16, 875.16) in net `_054089_` (main rules; density not checked; the SRAMs as the kit's black boxes) | run `full-8` |
| antenna | none over the kit's ratio | none | run `full-8` |
| electrical | Liberty limits | none over (worst SRAM input slew 0.582 ns against 0.595 at slow) | run `full-8` |
| IR drop | 3% of the supply | 0.165% on VDD, 0.162% on VSS, with the feed at the chip's TopMetal2 crossings | run `full-8` |
| power | | 65.06 mW on the workload | run `full-8` |
| coverage | 90% of lines and branches | 99.5% of lines, 98.9% of branches | sign-off coverage check, run `full-8` |
| mutants | 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20, 2 survivors listed | sign-off mutants check, run `full-8` |
| rule reports | trunk on Metal4/Metal5, reserved tracks free, padding | trunk: 699 shapes off Metal4/Metal5 (fails); tracks and padding pass | own check `scripts/check_rules.py`, run `full-8` |

## What is closed and what is open

Run `full-8` is the first clean rebuild of one commit (eebf4a9) from an
empty `build/` through sign-off, in 3.65 h in all. Against run `full-5`
(four commits' ECO rounds stacked) the routing opens of run `full-7` are
gone, antenna and electrical are clean, hold is met at every corner in
both modes, the port skew is 0.120 ns, and the clock trunk's shapes off
Metal4 and Metal5 fell from 6,465 to 699. Its sign-off fails on four
items: setup (-0.180 ns), the clock pin slew at typical (163 ps against
150 at 3 pins), one Metal2 notch, and the two pending rows for antenna and
electrical that nothing fails under any more (this commit removes them).
The block is not signed off.

Commit 58ee5c2 adds the stage `5_4_chains` on the routed database for the
first three, each at the cause read in `runs/runs.rst`: it takes off the
rebuffers that the ECO's setup repair left in series on failing paths
(0.33 ns on the worst), sizes what is left, gives the leaf drivers of slow
register clock pins a stronger buffer, and routes the faulted net again.
On full-8's database its estimate went from -0.180 to -0.029 ns. No
sign-off has yet read its result; the figures above are full-8's, from
the flow of commit eebf4a9.

Closed at this commit:

- Specification (`doc/plan.rst`), interface (`doc/interface.rst`), the
  review table (`doc/design_review.rst`) and the integration notes
  (`doc/integration.rst`, with generated pin and clock tables, generated
  from run `full-5`).
- A bit-exact reference model with its own tests, and the testbench cases
  it generates. The model has an optional unbiased angle, which shows the
  cause of the factor drift (the plan's section Accuracy).
- RTL of every unit at full size, and the self-checking testbench, whose
  twelve runs pass under `signoff run --only lock,design,bench`. Coverage and
  mutants pass; `make ci` runs both.
- Constraints for the `func` and `shift` modes.
- The flow from synthesis to GDS as one chain, rebuilt by `make signoff`
  from an empty `build/` (run `full-8`): synthesis, floorplan, rules, power
  grid, scan, placement with the SRAM output capture flops fixed at their
  pins, clock tree, repair at each corner with a setup margin of 0.35 ns
  and a transition bound of 0.75 ns on data nets, global route without
  overflow and with antenna rounds, the clock trunk routed first and alone
  on Metal4 and Metal5, detailed route with an antenna round, and one ECO
  round on extracted wires (clock balance, buffers at macro inputs over
  the antenna ratio, setup and hold in two passes with fast hold through
  hold views, delay cells at the AXI inputs and `rst_n`) with one
  incremental route and its antenna rounds; then the final views and the
  GDS. After each detailed route, a net left with neither wires nor guides
  is given guides and routed again (`flow/back.tcl`, `guide_lost_nets`).
  Each stage depends on the content of its inputs (`flow/stamp.py`), so a
  checkout laid anew over a kept `build/` redoes nothing.
- Sign-off's DRC runs the kit's main rule set, as a release of over 10,000
  cells does (`[decks] extra_rules = false`); with the extra rules as well, full-5's
  DRC took 12,340 s.
- The hand-off views (`make views`): LEF abstract with the reserved tracks
  free, Liberty at slow and fast, netlists, SPEF, SDC, and the rule
  reports, with the own LEF and Liberty checks. Both pass on `full-5`;
  they have not been built from a later layout.
- The project's own checks (`scripts/run_checks.sh`). Each has been seen
  failing on a bad input by `tests/checks/selftest_sim.sh` and
  `tests/checks/selftest_phys.sh`; the LEF and Liberty checks of the views
  by the inputs listed in `runs/runs.rst`.

Open (each with its figure in `signoff/pending` where sign-off judges it):

- The design is not signed off, and release 1.0 is not made.
- Setup misses by 0.180 ns at slow on `full-8` (15 endpoints, TNS 0.863 ns)
  in the rotator and the angle unit.
- Clock pin slew at typical: 163.08 ps against 150 at 3 register clock
  pins of one leaf net of the output queue's entry 38 (`full-8`).
- DRC: one Metal2 notch (M2.b) inside net `_054089_`'s wire (`full-8`).
- Rule reports on `full-8`: 699 clock trunk shapes off Metal4 and Metal5
  beyond pin access, from the trunk nets that the router dropped and that
  were routed again on the full layer range, and from jogs of the route
  stage.
- `make signoff` at commit 58ee5c2, with the stage `5_4_chains`, has not
  yet been run from an empty `build/`.
- Q drifts from unitary by about 0.25 LSB per update of one group, from a
  bias of +0.056 LSB per rotation in the angle unit's c and s. The
  estimator must reload a group's factors at least every 40 updates. The
  plan's section Accuracy gives the cause, a candidate fix in the model
  and the figures; the RTL keeps the frozen angle unit.
- Two mutant survivors that change nothing at a port, listed with their
  reasons in `runs/runs.rst`.
- The flow's stage stamps are written under `make -n` too, so a dry run
  with other settings (another thread count) rewrites them and the next
  real run redoes those stages.

## Use

The required tools are the installed `signoff` command (the project's
sign-off, version 1.6d), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog,
KLayout and Python 3 with numpy and pytest, with the IHP SG13G2 kit in
`$PDK_ROOT` and the OpenROAD flow platform in `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make test` | model tests and unit benches |
| `make bench` | `signoff run signoff/qru.toml --only lock,design,bench` |
| `make function` | the bench with mutants |
| `make place` | the flow from synthesis to detailed placement in `build/flow` |
| `make early` | `signoff run --early` on the placed database |
| `make floorplan-check` | holds the placed design to the floorplan and scan targets |
| `make ci` | all of the above; `.ci/run` calls it |
| `make layout` | the flow on to the routed database, the ECO round, the buffer-chain stage, final views and GDS |
| `make -C flow eco` | the flow to the ECO round's database |
| `make -C flow chains` | the flow to the buffer-chain stage's database, the final source |
| `make views` | the hand-off views of the final layout and their own checks, in `build/flow/views` |
| `make -C flow integration_tables RUN=name` | regenerates the pin and clock tables of the integration notes from the final layout |
| `make power-sources` | rewrites `signoff/qru.power.toml`, the IR-drop feed points, from the power grid |
| `make checks` | the project's own checks on the final layout |
| `make signoff` | the layout, `signoff run signoff/qru.toml` and the own checks |
| `make cases` | regenerates `tests/cases` from the model |

`build/` may be a link to a folder outside the checkout. Every result is
rebuilt from committed files.

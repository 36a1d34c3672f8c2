# Surgut-QRU

Surgut-QRU is one QR tracker slice of a G.fast vectoring chip. It keeps the
unitary factor Q and the upper-triangular factor R of 64 tone groups for an
eight-port line set, and applies each rank-one correction (u, v) from the
channel estimator with the Givens update, so that Q'R' = QR + uv^H. It is
one flat block, `qru`, in IHP SG13G2 for 115 MHz at the slow corner, with
eight 512x64 SRAM banks, a ten-multiplier complex rotator, an angle unit, a
bank crossbar, a sequencer and an AXI4-Lite register file.

![routed layout](runs/full8b.png)

The picture is the final layout of run `full-8b` (see `runs/runs.rst`):
even banks along the north edge in R0, odd banks along the south edge in
MX, the corridor between banks 2/3 and 4/5, and the routed logic in the
band.

## Targets and results

The figures come from run `full-8b`, with `signoff run signoff/qru.toml`
(signoff 1.6d) and the own checks on its final layout. It ended SIGNOFF
OPEN: 27 checks pass and only slack is open (on the pending list), so the
block is not signed off. `full-8b` is `make signoff` at commit e2d4870
(the flow of commit 58ee5c2) over the kept `build/` of run `full-8`: the
content stamps of every stage up to the ECO round matched, so those stages
are full-8's, and the stage `5_4_chains`, the final views, the GDS and
sign-off ran anew. Run `full-8` itself is `make signoff` from an empty
`build/` at commit eebf4a9 (flow 3.04 h, sign-off and own checks 0.59 h);
its figures are in `runs/runs.rst`. No rebuild from an empty `build/` at
58ee5c2 or later has been run. The function figures (bench, coverage,
mutants) come from `full-8b`.

RTL freeze: the RTL is frozen at commit 21fd192, and `rtl/` has not changed
since. The outline is derived from the first pass's routed cell area of
1,680,753 um2 at 52% utilisation (the plan's section Floorplan): a core of
4405.92 x 1258.74 um in a die of 4426.08 x 1281.42 um, set in the flow as
`CELL_AREA`.

| target | specification | measured | source |
|---|---|---|---|
| update throughput | at most 256 cycles per update | 227 | bench `+test=workload`, sign-off bench check, run `full-8b` |
| read-rotate-write loop | at most 8 cycles | 7 on the final netlist | own check `scripts/loop_cycles.sh`, run `full-8b` |
| core clock | 115 MHz at slow, 1.08 V, 125 C | setup WNS -0.029 ns, 2 endpoints, TNS -0.036 ns (sign-off slack; full-8: -0.180 ns) | run `full-8b` |
| hold | met at every corner | met at slow, typical and fast in both modes, removal and output hold too; worst +0.018 ns (sign-off slack) | run `full-8b` |
| skew within core_clk | at most 0.6 ns | 0.336 ns at slow, 0.164 at fast, 0.211 at typical | own check, run `full-8b` |
| clock pin slew | at most 150 ps at typical | 130.72 ps (full-8: 163.08) | sign-off clocks check, run `full-8b` |
| port skew | at most 0.5 ns | 0.120 ns at slow (core_clk, functional) | sign-off clocks check, run `full-8b` |
| cells | 75,000 planned at synthesis (the plan's section Size) | 74,375 after synthesis, 107,151 in the final layout | run `full-8b` |
| die area | at most 5,672,000 um2 | 5,671,670 um2 | sign-off goals, run `full-8b` |
| utilisation | 52% of the routed design | 51.12% | own check, run `full-8b` |
| outline | 3.5:1 strip | 4426.08 x 1281.42 um die, 4405.92 x 1258.74 um core | plan |
| routing | no overflow, no DRC | global route: no overflow; detailed route: no violation; sign-off routing check: clean, no open | run `full-8b` |
| LVS | clean | clean (the SRAMs as the kit's black boxes) | run `full-8b` |
| DRC | clean | clean, the kit's main rules (590 rules; density not checked; the SRAMs as the kit's black boxes) | run `full-8b` |
| antenna | none over the kit's ratio | none | run `full-8b` |
| electrical | Liberty limits | none over (worst SRAM input slew 0.582 ns against 0.595 at slow) | run `full-8b` |
| IR drop | 3% of the supply | 0.165% on VDD, 0.162% on VSS, with the feed at the chip's TopMetal2 crossings | run `full-8b` |
| power | | 65.06 mW on the workload | run `full-8b` |
| coverage | 90% of lines and branches | 99.5% of lines, 98.9% of branches | sign-off coverage check, run `full-8b` |
| mutants | 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20, 2 survivors listed | sign-off mutants check, run `full-8b` |
| rule reports | trunk on Metal4/Metal5, reserved tracks free, padding | trunk: 741 shapes off Metal4/Metal5 (fails); tracks and padding pass | own check `scripts/check_rules.py`, run `full-8b` |
| views | LEF and Liberty checked against the layout | Liberty at slow and fast pass (0 of 678 figures off by over 0.01 ns); LEF fails its cover section on 2 Metal4 shapes | `make views`, run `full-8b` |

## What is closed and what is open

Run `full-8` was the first clean rebuild of one commit (eebf4a9) from an
empty `build/` through sign-off, in 3.65 h in all. Against run `full-5`
the routing opens of run `full-7` are gone, antenna and electrical are
clean, hold is met at every corner in both modes, and the clock trunk's
shapes off Metal4 and Metal5 fell from 6,465 to 699. It failed on setup
(-0.180 ns), the clock pin slew at typical (163 ps at 3 pins) and one
Metal2 notch. The stage `5_4_chains` (commit 58ee5c2), at the cause of
each, mended the slew and the notch and brought setup to -0.029 ns in run
`full-8b`. The block is not signed off, and release 1.0 is not made.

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
  incremental route and its antenna rounds; a scripted ECO stage on the
  routed database for the last misses (`5_4_chains`: rebuffer chains off
  failing paths, sizing, stronger drivers for slow register clock pins,
  named nets routed again); then the final views and the GDS. After each
  detailed route, a net left with neither wires nor guides
  is given guides and routed again (`flow/back.tcl`, `guide_lost_nets`).
  Each stage depends on the content of its inputs (`flow/stamp.py`), so a
  checkout laid anew over a kept `build/` redoes nothing.
- Sign-off's DRC runs the kit's main rule set, as a release of over 10,000
  cells does (`[decks] extra_rules = false`); with the extra rules as well, full-5's
  DRC took 12,340 s.
- The hand-off views (`make views`): LEF abstract with the reserved tracks
  free, Liberty at slow and fast, netlists, SPEF, SDC, and the rule
  reports, with the own LEF and Liberty checks. On `full-8b` the Liberty
  checks pass at both corners and the LEF check fails (see below).
- The project's own checks (`scripts/run_checks.sh`). Each has been seen
  failing on a bad input by `tests/checks/selftest_sim.sh` and
  `tests/checks/selftest_phys.sh`; the LEF and Liberty checks of the views
  by `tests/checks/selftest_views.sh` (its run is in `runs/runs.rst`).

Open (each with its figure in `signoff/pending` where sign-off judges it):

- Run `full-8d` (commit c2e7fc1 over full-8's kept `build/`, only the
  chain stage anew) ended SIGNOFF PASS: 28 checks pass, setup +0.053 ns at
  slow, hold +0.018 ns at fast; `runs/signoff.csv` holds its figures. It
  is not a rebuild from an empty `build/`, so the block is not signed off
  on it; the rebuild of c2e7fc1 from an empty `build/` (run `full-9`) is
  under way. The table above keeps full-8b's figures until then.
- Rule reports on `full-8b`: 741 clock trunk shapes off Metal4 and Metal5
  beyond pin access, from the trunk nets that the router dropped and that
  were routed again on the full layer range, and from jogs of the route
  stage.
- The LEF view's own check failed its cover section on `full-8b` (two
  via pads of `delaynet_79_core_clk` 5 nm inside a reserved track's cut).
  Commit 268aa17 obstructs such shapes on their own; its check passes on
  full-8c's layout, but `make views` has not yet run on a final run.
- The integration notes' pin and clock tables are generated from run
  `full-5`, not yet from `full-8b`.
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
| `make views-selftest` | bad copies of the views, each of which must fail its own check (after `make views`) |
| `make -C flow integration_tables RUN=name` | regenerates the pin and clock tables of the integration notes from the final layout |
| `make power-sources` | rewrites `signoff/qru.power.toml`, the IR-drop feed points, from the power grid |
| `make checks` | the project's own checks on the final layout |
| `make signoff` | the layout, `signoff run signoff/qru.toml` and the own checks |
| `make cases` | regenerates `tests/cases` from the model |

`build/` may be a link to a folder outside the checkout. Every result is
rebuilt from committed files.

# Surgut-QRU

Surgut-QRU is one QR tracker slice of a G.fast vectoring chip. It keeps the
unitary factor Q and the upper-triangular factor R of 64 tone groups for an
eight-port line set, and applies each rank-one correction (u, v) from the
channel estimator with the Givens update, so that Q'R' = QR + uv^H. It is
one flat block, `qru`, in IHP SG13G2 for 115 MHz at the slow corner, with
eight 512x64 SRAM banks, a ten-multiplier complex rotator, an angle unit, a
bank crossbar, a sequencer and an AXI4-Lite register file.

![routed layout](runs/full9.png)

The picture is the final layout of run `full-9` (see `runs/runs.rst`):
even banks along the north edge in R0, odd banks along the south edge in
MX, the corridor between banks 2/3 and 4/5, and the routed logic in the
band.

**Status: not signed off.** The clean rebuild of commit c2e7fc1 from an
empty `build/` (run `full-9`) ends SIGNOFF FAIL on setup alone (-0.076 ns
at 6 endpoints); every other sign-off check passes, DRC and LVS among
them. The same commit's flow over full-8's kept stages (run `full-8d`)
ends SIGNOFF PASS, and a release run on that build passes the release
bars, but it is not a rebuild from an empty `build/`, so release 1.0 is
not made. The project's own clock-trunk rule report fails on both.

## Targets and results

The figures come from run `full-9`: `make signoff SIGNOFF_ARGS=--record`
from an empty `build/` at commit c2e7fc1 (flow 4.23 h on 8 threads beside
other runs, sign-off about 32 min), with `signoff run signoff/qru.toml`
(signoff 1.6d), the own checks, and `make -k views` on its final layout.
The column `full-8d` is the same commit over full-8's kept `build/`:
only its stage `5_4_chains`, the final views, the GDS and sign-off ran.
Commits after c2e7fc1 change records, documents and tests, and add the
flow changes named under Open (the clock cells moved clear of the
reserved tracks, and the global-route stage's diodes legalised with their
padding), which no run has yet taken to sign-off; the flow of c2e7fc1 is
the one measured.

RTL freeze: the RTL is frozen at commit 21fd192, and `rtl/` has not changed
since. The outline is derived from the first pass's routed cell area of
1,680,753 um2 at 52% utilisation (the plan's section Floorplan): a core of
4405.92 x 1258.74 um in a die of 4426.08 x 1281.42 um, set in the flow as
`CELL_AREA`.

| target | specification | full-9 (clean rebuild) | full-8d (kept build) | source |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF FAIL: 27 pass, slack fails | SIGNOFF PASS: 28 pass | `signoff run` |
| update throughput | at most 256 cycles per update | 227 | 227 | bench `+test=workload`, sign-off bench check |
| read-rotate-write loop | at most 8 cycles | 7 on the final netlist | 7 | own check `scripts/loop_cycles.sh` |
| core clock | 115 MHz at slow, 1.08 V, 125 C | setup -0.076 ns, 6 endpoints, TNS -0.269 ns | setup +0.053 ns | sign-off slack |
| hold | met at every corner | met in both modes at slow, typical and fast; worst +0.007 ns | worst +0.018 ns | sign-off slack |
| skew within core_clk | at most 0.6 ns | 0.340 ns at slow, 0.153 fast, 0.215 typical | 0.336 ns at slow, 0.164 fast, 0.211 typical | own check |
| clock pin slew | at most 150 ps at typical | 134.7 ps | 130.7 ps | sign-off clocks check |
| port skew | at most 0.5 ns | 0.169 ns at slow | 0.148 ns | sign-off clocks check |
| cells | 75,000 planned at synthesis (the plan's section Size) | 74,375 after synthesis, 107,283 in the final layout | 74,375; 107,161 | sign-off |
| die area | at most 5,672,000 um2 | 5,671,667 um2 | the same | sign-off goals |
| utilisation | 52% of the routed design | 51.15% | 51.12% | sign-off placement |
| routing | no overflow, no DRC | no overflow; router violations 0; routing check clean, no open | the same | sign-off routing |
| LVS | clean | clean (the SRAMs as the kit's black boxes) | clean | sign-off lvs |
| DRC | clean | clean, the kit's main rules (density not checked; the SRAMs as the kit's black boxes) | clean | sign-off drc |
| antenna | none over the kit's ratio | none | none | sign-off antenna |
| electrical | Liberty limits | none over | none over | sign-off electrical |
| IR drop | 3% of the supply | 0.168% | 0.165% | sign-off ir |
| power | | 65.15 mW on the workload | 65.07 mW | sign-off power |
| coverage | 90% of lines and branches | 99.5% of lines, 98.9% of branches | the same | sign-off coverage |
| mutants | 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20, survivors listed | the same | sign-off mutants |
| rule reports | trunk on Metal4/Metal5, reserved tracks free, padding | trunk fails: 820 shapes off Metal4/Metal5; tracks and padding pass | trunk fails: 741 | own check `scripts/check_rules.py` |
| views | LEF and Liberty checked against the layout | Liberty at slow and fast pass (0 of 678 figures off by over 0.01 ns); LEF fails its tracks section on one block wire | not built | `make views` |

## What is closed and what is open

Closed at commit c2e7fc1 (and unchanged since in the flow):

- Specification (`doc/plan.rst`), interface (`doc/interface.rst`), the
  review table (`doc/design_review.rst`) and the integration notes
  (`doc/integration.rst`, with generated pin and clock tables from run
  `full-8b`).
- A bit-exact reference model with its own tests, and the testbench cases
  it generates. The model has an optional unbiased angle, which shows the
  cause of the factor drift (the plan's section Accuracy).
- RTL of every unit at full size, and the self-checking testbench, whose
  twelve runs pass under `signoff run --only lock,design,bench`. Coverage and
  mutants pass; `make ci` runs both.
- Constraints for the `func` and `shift` modes.
- The flow from synthesis to GDS as one chain, rebuilt by `make signoff`
  from an empty `build/` (run `full-9`): synthesis, floorplan, rules, power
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
  failing paths, sizing, weak drivers made stronger on paths under
  0.15 ns, stronger drivers for slow register clock pins, named nets
  routed again); then the final views and the GDS. After each detailed
  route, a net left with neither wires nor guides is given guides and
  routed again (`flow/back.tcl`, `guide_lost_nets`). Each stage depends on
  the content of its inputs (`flow/stamp.py`), so a checkout laid anew
  over a kept `build/` redoes nothing.
- Sign-off's DRC runs the kit's main rule set, as a release of over 10,000
  cells does (`[decks] extra_rules = false`); with the extra rules as well, full-5's
  DRC took 12,340 s.
- The hand-off views (`make views`): LEF abstract with the reserved tracks
  free and block shapes inside a track's cut obstructed on their own,
  Liberty at slow and fast, netlists, SPEF, SDC, and the rule reports,
  with the own LEF and Liberty checks.
- The project's own checks (`scripts/run_checks.sh`). Each has been seen
  failing on a bad input by `tests/checks/selftest_sim.sh` and
  `tests/checks/selftest_phys.sh`; the LEF and Liberty checks of the views
  by `tests/checks/selftest_views.sh` (its run is in `runs/runs.rst`).

Open (each with its figure in `signoff/pending`):

- Setup at slow on the clean rebuild `full-9`: -0.076 ns at 6 endpoints
  (TNS 0.269 ns), in the rotator (`u_rotator.s_0[21]_reg` to
  `sum_y_real_1[21]_reg`, `project_0_reg` to `carry_y_real_1[13]_reg`) and
  one sequencer-to-angle path. Each has its launch clock 0.46 to 0.62 ns
  after its capture clock inside the unit; the chain stage's sizing does
  not reach skew. `full-8d` (same flow, full-8's kept stages, which
  differ from full-9's from one mirrored register in detailed placement
  on) passes at +0.053 ns. So the block is not signed off.
- Clock trunk rule report: 820 trunk shapes off Metal4 and Metal5 beyond
  pin access on `full-9` (full-8d 741). Cause, traced by stage on full-8:
  clock cells with a pin under a reserved track, whose nets the
  trunk-first route leaves in violations (353 of the route stage's 356
  shapes), and trunk nets that the ECO's antenna round drops (260
  shapes); both are routed again on the full layer range. The last
  commits add a fix for the first cause (clock cells moved clear of the
  reserved tracks after each legalisation, `flow/trunk.tcl`); a trial on
  full-8's placement (run `trunk-1`) took the route stage's trunk-first
  violations from 97 to 10 nets and its off-layer trunk shapes from 356
  to 171, most of the rest on trunk nets dropped by the antenna round. It
  has not yet been through a rebuild to sign-off, and the second cause is
  not mended.
- LEF check on `full-9`: its tracks section fails on one block Metal4
  wire 0.2 um wide, 0.235 um from a reserved track's wire over a run of
  1.04 um, against the check's 0.24 um for a run of 1 um or more (the
  kit's 0.24 um applies to a shape 0.39 um wide or more; the check does
  not yet look at the width).
- Q drifts from unitary by about 0.25 LSB per update of one group, from a
  bias of +0.056 LSB per rotation in the angle unit's c and s. The
  estimator must reload a group's factors at least every 40 updates. The
  plan's section Accuracy gives the cause, a candidate fix in the model
  and the figures; the RTL keeps the frozen angle unit.
- Two mutant survivors that change nothing at a port, listed with their
  reasons in `runs/runs.rst`.
- The integration notes' pin and clock tables come from run `full-8b`,
  not from `full-9`.
- The flow's stage stamps are written under `make -n` too, so a dry run
  with other settings (another thread count) rewrites them and the next
  real run redoes those stages.
- Two rebuilds of the same commit at the same thread count differed from
  detailed placement on (full-8 against full-9: one register mirrored);
  the flow's stages do not repeat bit for bit.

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

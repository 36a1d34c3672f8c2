# Surgut-QRU

Surgut-QRU is one QR tracker slice of a G.fast vectoring chip. It keeps the
unitary factor Q and the upper-triangular factor R of 64 tone groups for an
eight-port line set, and applies each rank-one correction (u, v) from the
channel estimator with the Givens update, so that Q'R' = QR + uv^H. It is
one flat block, `qru`, in IHP SG13G2 for 115 MHz at the slow corner, with
eight 512x64 SRAM banks, a ten-multiplier complex rotator, an angle unit, a
bank crossbar, a sequencer and an AXI4-Lite register file.

![routed layout](runs/full19.png)

The picture is the final layout of run `full-19`, a clean rebuild of the
head's flow (see `runs/runs.rst`): even banks along the north edge in R0,
odd banks along the south edge in MX, the corridor between banks 2/3 and
4/5, and the routed logic in the band. The layout of releases 1.0 to
1.0.4 (runs `full-11`, `full-12`, `full-14` and `full-16`, whose pictures
are byte for byte the same) is `runs/full11.png`.

**Status.** The head is signed off: its clean rebuild `full-19` ends SIGNOFF PASS (28 checks), with DRC of the kit's main and extra rules clean on the whole die and no pin over a slew, capacitance or fanout limit at any corner, in both modes (`runs/runs.rst`, full-19). No release was made from the head; release 1.0.4
(tag `v1.0.4`, commit 5de9160) is the last release. Its flow files leave
the 1,024 sites beside the bank port registers empty, and the kit's
extra rule pSD.b (pSD space at least 0.31 um) fails at 21 of them on a
rebuild of those files (run `full-17`'s baseline); its sign-off ran only
the kit's main rules. The head's final stage fills those sites, and
sign-off runs the kit's main and extra rules on the whole die. The clock
trunk rule report fails (504 shapes; see Open). The figures below come
from the head's flow files (commit 87ec444) as run in `full-19`; the
commits after it change only `signoff/pending`, the records in `runs/`
and this README.

## Targets and results

The figures come from run `full-19`: `make layout THREADS=8` in a fresh
clone of commit 87ec444 from an empty `build/`, then in that clone
`signoff run signoff/qru.toml -j 12 --record` (signoff 1.6d), at commit
7aa3e5f (the pending row `qru:electrical` taken out), and the own checks
(`scripts/run_checks.sh`), the two steps of `make signoff` after the
layout. The column `full-14` (commit 26935ed, release 1.0.2) gives the
layout of releases 1.0.1 to 1.0.4, which `full-12` and `full-16`
repeated; its DRC ran the kit's main rules only.

RTL freeze: the RTL is frozen at commit 21fd192, and `rtl/` has not changed
since. The outline is derived from the first pass's routed cell area of
1,680,753 um2 at 52% utilisation (the plan's section Floorplan): a core of
4405.92 x 1258.74 um in a die of 4426.08 x 1281.42 um, set in the flow as
`CELL_AREA`.

| target | specification | full-19 (head) | full-14 (releases 1.0.1 to 1.0.4) | source |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 28 checks (30 in the release runs) | `signoff run` |
| update throughput | at most 256 cycles per update | 227 | 227 | bench `+test=workload`, sign-off bench check |
| read-rotate-write loop | at most 8 cycles | 7 on the final netlist | 7 | own check `scripts/loop_cycles.sh` |
| core clock | 115 MHz at slow, 1.08 V, 125 C | setup +0.040 ns at slow (+1.011 at typical, +1.158 at fast) | setup +0.040 ns at slow (+1.011 at typical, +1.158 at fast) | sign-off slack |
| hold | met at every corner | met in both modes at slow, typical and fast; worst +0.024 ns | worst +0.024 ns | sign-off slack |
| skew within core_clk | at most 0.6 ns | 0.348 ns at slow, 0.167 fast, 0.223 typical | 0.348 ns at slow, 0.167 fast, 0.223 typical | own check |
| clock pin slew | at most 150 ps at typical | 133.4 ps | 133.4 ps | sign-off clocks check |
| port skew | at most 0.5 ns | 0.170 ns | 0.170 ns | sign-off clocks check |
| cells | 75,000 planned at synthesis (the plan's section Size) | 74,375 after synthesis, 107,152 in the final layout | 74,375; 107,152 | sign-off |
| die area | at most 5,672,000 um2 | 5,671,667 um2 | the same | sign-off goals |
| utilisation | 52% of the routed design | 51.11% | 51.11% | sign-off placement |
| routing | no overflow, no DRC | no overflow; router violations 0; routing check clean, no open | no overflow; router violations 0; routing check clean, no open | sign-off routing |
| LVS | clean | clean (the SRAMs as the kit's black boxes) | clean | sign-off lvs |
| DRC | clean | clean, the kit's main and extra rules, 862 rules, 10,844 s (density not checked) | main rules clean; extra rules not run (the same empty sites as full-17's baseline) | sign-off drc |
| antenna | none over the kit's ratio | none | none | sign-off antenna |
| electrical | Liberty limits | none over at any corner, in both modes; worst slew `u_bank_3.u_sram.u_macro/A_DIN[39]` 0.5783 ns at slow (at most 0.5952) | none over | sign-off electrical |
| IR drop | 3% of the supply | 0.169% | 0.169% (VSS; VDD 0.164%) | sign-off ir |
| power | | 65.05 mW on the workload | 65.05 mW | sign-off power |
| coverage | 90% of lines and branches | 99.5% of lines, 98.9% of branches | the same | sign-off coverage |
| mutants | 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20, survivors listed | the same | sign-off mutants |
| rule reports | trunk on Metal4/Metal5, reserved tracks free, padding | trunk fails: 504 shapes off Metal4/Metal5; tracks and padding pass | trunk fails: 504; tracks and padding pass | own check `scripts/check_rules.py` |
| views | LEF and Liberty checked against the layout | LEF passes (size, pins, tracks, cover); Liberty at slow and fast pass, 0 of 678 figures off by over 0.01 ns | LEF passes (size, pins, tracks, cover); Liberty at slow and fast pass, 0 of 678 figures off by over 0.01 ns | `make views` |

## What is closed and what is open

Closed at the head (its flow files are commit 87ec444's; release 1.0.4, commit 5de9160, had those of f8b7ebd and of release 1.0.1):

- Specification (`doc/plan.rst`), interface (`doc/interface.rst`), the
  review table (`doc/design_review.rst`) and the integration notes
  (`doc/integration.rst`, with generated pin and clock tables from run
  `full-11`, whose final layout is full-12's).
- A bit-exact reference model with its own tests, and the testbench cases
  it generates. The model has an optional unbiased angle, which shows the
  cause of the factor drift (the plan's section Accuracy).
- RTL of every unit at full size, and the self-checking testbench, whose
  twelve runs pass under `signoff run --only lock,design,bench`. Coverage and
  mutants pass; `make ci` runs both.
- Constraints for the `func` and `shift` modes.
- The flow from synthesis to GDS as one chain, rebuilt by `make signoff`
  from an empty `build/` without a stop (runs `full-12` and `full-14`): synthesis, floorplan, rules, power
  grid, scan, placement with the SRAM output capture flops fixed at their
  pins, clock tree, repair at each corner with a setup margin of 0.35 ns
  and a transition bound of 0.75 ns on data nets, global route without
  overflow and with antenna rounds, the clock trunk routed first and alone
  on Metal4 and Metal5, detailed route with an antenna round, and one ECO
  round on extracted wires (clock balance that keeps each branch's launch
  slack, buffers at macro inputs over
  the antenna ratio, setup and hold in two passes with fast hold through
  hold views, delay cells at the AXI inputs and `rst_n`) with one
  incremental route and its antenna rounds; a scripted ECO stage on the
  routed database for the last misses (`5_4_chains`: rebuffer chains off
  failing paths, sizing, weak drivers made stronger on paths under
  0.15 ns, stronger drivers for slow register clock pins, named nets
  routed again); a useful-skew stage (`5_5_skew`: one buffer ahead of the
  clock pin of a register with an endpoint under 0.03 ns, where its own
  launch slack and its hold at slow and at fast leave room); then the
  final stage, which removes the one-site placement blockages beside the
  bank port registers and fills their sites, so that no site in a row is
  left empty (the kit's rule pSD.b), the final views and the GDS. The
  ECO round, the chain stage and the useful-skew stage each end with an
  electrical closure on their own routed wires (`flow/electrical.sh`):
  extraction at slow, typical and fast, a check of every pin against the
  Liberty's and the SDC's slew, capacitance and fanout limits at each
  corner in both modes (`flow/electrical_check.tcl`), and, for a pin
  over, a repair, an incremental route and a new check, for at most three
  rounds, after which the stage fails. After each detailed
  route, a net left with neither wires nor guides is given guides and
  routed again (`flow/back.tcl`, `guide_lost_nets`). After each
  legalisation from the clock tree on, clock cells with a trunk pin under a
  reserved Metal4 track are moved clear of it (`flow/trunk.tcl`). Each
  stage depends on
  the content of its inputs (`flow/stamp.py`), so a checkout laid anew
  at the same path over a kept `build/` redoes nothing; the stamps hold
  absolute paths, so a clone at another path with a copy of `build/`
  redoes every stage.
- Sign-off of the head's flow: SIGNOFF PASS on `full-19`, 28 checks with the record written, setup met at every corner and hold in both modes at every corner, DRC of the kit's main and extra rules clean, and every slew, capacitance and fanout limit met (worst slew 0.5783 ns at bank 3's `A_DIN[39]` against 0.5952 ns).
- Sign-off of release 1.0.4's flow: SIGNOFF PASS on `full-14` (and
  `full-12`; `full-16` with 29), 28 checks with the record written, with
  DRC of the kit's main rules only.
- Sign-off's DRC runs the kit's main and extra rules on the whole die
  (`[decks] extra_rules = true`): 862 rules, clean on the head's `full-19` in 10,844 s. A release run of over
  10,000 cells leaves the extra rules out, so the full `make signoff` is
  the run that checks them. The kit's density rules are not run.
- The hand-off views (`make views`): LEF abstract with the reserved tracks
  free and block shapes inside a track's cut obstructed on their own,
  Liberty at slow and fast, netlists, SPEF, SDC, and the rule reports,
  with the own LEF and Liberty checks.
- The project's own checks (`scripts/run_checks.sh`). Each has been seen
  failing on a bad input by `tests/checks/selftest_sim.sh` and
  `tests/checks/selftest_phys.sh`; the LEF and Liberty checks of the views
  by `tests/checks/selftest_views.sh` (its run is in `runs/runs.rst`).
  The flow's electrical check was seen failing on a routed stage with
  pins over their limits (`runs/runs.rst`, full-18), and its report
  parser on a report line that it could not read.

Open (the trunk row with its figures in `signoff/pending`):

- Clock trunk rule report: 504 trunk shapes off Metal4 and Metal5 beyond
  pin access on the head's `full-19` (as on `full-14`, `full-16`,
  `full-12`, `full-11` and `full-10`; 421 on `full-17` and `full-13`, full-9 820,
  full-5 6,465). Of full-14's, 317 lie on the 12 trunk nets that the route
  stage's antenna round ripped up: they keep their own wires without
  guides, so the router could not route them again on their own layers,
  and they were routed again on the full range. The ECO round's routes
  lost 8 more so (69 shapes); the rest lie on nets whose pins the ECO
  rounds changed and on the trunk-first routes' violation nets (a pin
  under a reserved track). Five attempts: the clock layer range, the
  trunk-first route, the clock-pin clearance, a trial that held the trunk
  as special wiring (which lost every trunk wire), and putting a lost
  net's own wires back before its next route. The last took the route
  stage's figure from 353 to 65 in a trial on full-11's databases, with
  the router's violations mended and no net open (`runs/runs.rst`,
  trunk-restore). In the rebuild `full-13` of the commit that put it into
  `flow/back.tcl`, it never fired: the nets lost there were not among
  the copies, since the antenna repair step ahead of the route had
  already taken their wires or given them guides (`runs/runs.rst`,
  full-13), and the change was withdrawn. Taking the copies before the
  antenna repair took the route stage from 353 to 36 shapes in a trial
  (`trunk-repair`), but its resumed run `full-15` ended with 594 shapes,
  so it is withdrawn too.
- The electrical closure's repair step (`flow/eco.tcl`, step
  `electrical`) has not run in a recorded layout: in `full-19` each
  closure found no pin over its limit, so no repair round ran. Its check
  was seen failing on `full-18`'s routed stage, with no repair round
  allowed.
- The stage stamps hold the thread count, so any `make -C flow` target
  called with another `THREADS` than the build's rebuilds the flow from
  synthesis (it happened once in full-10b's clone, see `runs/runs.rst`).
- Q drifts from unitary as updates of one group add up, from a bias in
  the angle unit's c and s on random corrections. Corrections along a
  column of A, most on factors with exact zeros such as Q = I with R
  diagonal, pass the plan's accuracy limits within a few updates, and
  random corrections on random factors pass them seldom, so no reload
  interval longer than one update keeps every group within them. The estimator must reload a group at the plan's
  interval, and sooner once its check of the factors on the `pre_` port
  finds the limits passed.
  The plan's section Accuracy gives the causes, the rule, the largest
  errors that a search found (not bounds), a derived bound on Q and a
  candidate fix in the model; the RTL keeps the frozen angle unit.
- Two mutant survivors that change nothing at a port, listed with their
  reasons in `runs/runs.rst`.
- The flow's stage stamps are written under `make -n` too, so a dry run
  with other settings (another thread count) rewrites them and the next
  real run redoes those stages.
- The flow does not always give the same layout from the same files at
  the same thread count. Two rebuilds differed from detailed placement
  on (full-8 against full-9: one register mirrored). Later, the two
  clones of full-10's session were byte for byte the same up to the
  clock tree, full-11 repeated full-10's databases byte for byte up to
  `5_4_chains.odb`, full-12 repeated full-11's in every stage, and
  full-14 and full-16, on two other machines, repeated full-12's figures
  and picture. But the baseline of `full-17`, a clean rebuild of commit
  2184f00 (release 1.0.4's flow files) on one machine, gave full-13's
  figures instead (cell area 1.6366 mm2, wire length 7.4883 m, setup
  +0.040442 ns, hold +0.032169 ns, 421 trunk shapes and a slew miss
  at bank 3's `A_DIN[39]`), and a picture that differs from full-16's over the whole logic
  area. full-13's record put its different route down to its withdrawn
  change to `flow/back.tcl`; full-17 shows that release 1.0.4's own
  flow gives that layout too. Where the two first part was not looked
  for, as no database of full-16 is kept. `full-19`, a clean rebuild of
  the head's flow on a machine of the same kind, gave the releases'
  layout again, with the final stage's fill (cell area 1.6337 mm2, utilisation 0.5111, setup +0.040457 ns, skew 0.3480 ns at slow and 504 trunk shapes, as `full-14`'s).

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
| `make -C flow chains` | the flow to the buffer-chain stage's database |
| `make -C flow skew` | the flow to the useful-skew stage's database, the final source |
| `make views` | the hand-off views of the final layout and their own checks, in `build/flow/views` |
| `make views-selftest` | bad copies of the views, each of which must fail its own check (after `make views`) |
| `make -C flow integration_tables RUN=name` | regenerates the pin and clock tables of the integration notes from the final layout |
| `make power-sources` | rewrites `signoff/qru.power.toml`, the IR-drop feed points, from the power grid |
| `make checks` | the project's own checks on the final layout |
| `make signoff` | the layout, `signoff run signoff/qru.toml` and the own checks |
| `make cases` | regenerates `tests/cases` from the model |

`build/` may be a link to a folder outside the checkout. Every result is
rebuilt from committed files.

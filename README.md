# Surgut-QRU

Surgut-QRU is one QR tracker slice of a G.fast vectoring chip. It keeps the
unitary factor Q and the upper-triangular factor R of 64 tone groups for an
eight-port line set, and applies each rank-one correction (u, v) from the
channel estimator with the Givens update, so that Q'R' = QR + uv^H. It is
one flat block, `qru`, in IHP SG13G2 for 115 MHz at the slow corner, with
eight 512x64 SRAM banks, a ten-multiplier complex rotator, an angle unit, a
bank crossbar, a sequencer and an AXI4-Lite register file.

![routed layout](runs/full17.png)

The picture is the final layout of run `full-17`, the head's flow (see
`runs/runs.rst`): even banks along the north edge in R0, odd banks along
the south edge in MX, the corridor between banks 2/3 and 4/5, and the
routed logic in the band. The layout of releases 1.0 to 1.0.4 (runs
`full-11`, `full-12`, `full-14` and `full-16`, whose pictures are byte
for byte the same) is `runs/full11.png`.

**Status.** The head is not signed off, and no release was made from it.
Release 1.0.4 (tag `v1.0.4`, commit 5de9160) is the last release. The
flow files of releases 1.0.1 to 1.0.4 give a layout that breaks the
kit's rule pSD.b (pSD space at least 0.31 um): 21 places on a rebuild of
them on this machine (full-17's baseline, the three places of the fault
report among them), each a site left empty beside a bank port register,
between the register and a cell whose pSD reaches 0.12 um or more past
its edge. The one-site placement blockages that the
global placement stage puts beside each port register were kept to the
final layout, so the fill left their 1,024 sites empty, and sign-off ran
only the kit's main rules, which do not hold pSD.b. Since commit 4c450f4
the final stage (`flow/final.tcl`) removes those blockages and fills
their sites, and sign-off runs the kit's extra rules
(`sg13g2_maximal.drc`) on the whole die (`[decks] extra_rules = true` in
`signoff/qru.toml`).

Run `full-17`, the head's flow on this machine (a clean rebuild of
commit 2184f00 to the GDS, then the final stage of commit 4c450f4 on its
kept stages), ends SIGNOFF FAIL on one check, electrical: the slew at
slow on `u_bank_3.u_sram.u_macro/A_DIN[39]` is 0.5998 ns against the
SRAM's 0.5952 ns. It is a listed miss (the row `qru:electrical` in
`signoff/pending`, with which the verdict is SIGNOFF OPEN; see Open).
Its DRC passes with the kit's main and extra rules (862 rules, 5,676 s),
and every other check passes: setup +0.040 ns, hold +0.032 ns, LVS. The
miss does not come from the fill: the pin is over its limit from the ECO
round's route on, in the stages that the final stage takes unchanged.
The rebuild of the same flow files did not give release 1.0.4's layout
(full-16) but full-13's, whose figures and slew failure it repeats
(see Open), so the repeatability that full-11 to
full-16 showed does not hold on this machine. The clock-trunk rule
report fails too (421 shapes on full-17). The figures below come from
commit 4c450f4's run full-17, and the commits after it change only
records, `runs/signoff.csv` (full-17's figures), `signoff/pending` and
this README.

## Targets and results

The figures come from run `full-17`: `make signoff THREADS=8` in a
fresh clone of commit 2184f00 from an empty `build/`, its sign-off
stopped once the GDS was written, then, in that clone at commit 4c450f4
with `build/` kept, `make layout THREADS=8` (the final stage, picture
and GDS alone), `signoff run signoff/qru.toml -j 12 --record` (signoff
1.6d) and the own checks. The column `full-14` (commit 26935ed,
release 1.0.2) gives the layout of releases 1.0.1 to 1.0.4, which
`full-12` and `full-16` repeated; its DRC ran the kit's main rules only.
It has the same 1,024 empty sites beside the port registers, and was not
checked for pSD.b, since none of its databases is at hand.

RTL freeze: the RTL is frozen at commit 21fd192, and `rtl/` has not changed
since. The outline is derived from the first pass's routed cell area of
1,680,753 um2 at 52% utilisation (the plan's section Floorplan): a core of
4405.92 x 1258.74 um in a die of 4426.08 x 1281.42 um, set in the flow as
`CELL_AREA`.

| target | specification | full-17 (head) | full-14 (releases 1.0.1 to 1.0.4) | source |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF FAIL: 27 pass, electrical fails (OPEN with its pending row) | SIGNOFF PASS, 28 checks (30 in the release runs) | `signoff run` |
| update throughput | at most 256 cycles per update | 227 | 227 | bench `+test=workload`, sign-off bench check |
| read-rotate-write loop | at most 8 cycles | 7 on the final netlist | 7 | own check `scripts/loop_cycles.sh` |
| core clock | 115 MHz at slow, 1.08 V, 125 C | setup +0.040 ns at slow (+1.006 at typical, +1.157 at fast) | setup +0.040 ns at slow (+1.011 at typical, +1.158 at fast) | sign-off slack |
| hold | met at every corner | met in both modes at slow, typical and fast; worst +0.032 ns | worst +0.024 ns | sign-off slack |
| skew within core_clk | at most 0.6 ns | 0.340 ns at slow, 0.167 fast, 0.235 typical | 0.348 ns at slow, 0.167 fast, 0.223 typical | own check |
| clock pin slew | at most 150 ps at typical | 133.2 ps | 133.4 ps | sign-off clocks check |
| port skew | at most 0.5 ns | 0.163 ns at slow | 0.170 ns | sign-off clocks check |
| cells | 75,000 planned at synthesis (the plan's section Size) | 74,375 after synthesis, 107,301 in the final layout | 74,375; 107,152 | sign-off |
| die area | at most 5,672,000 um2 | 5,671,667 um2 | the same | sign-off goals |
| utilisation | 52% of the routed design | 51.16% | 51.11% | sign-off placement |
| routing | no overflow, no DRC | no overflow; router violations 0; routing check clean, no open | the same | sign-off routing |
| LVS | clean | clean (the SRAMs as the kit's black boxes) | clean | sign-off lvs |
| DRC | clean | clean, the kit's main and extra rules, 862 rules (density not checked; the SRAMs as the kit's black boxes) | main rules clean; extra rules not run (the same empty sites as full-17's baseline) | sign-off drc |
| antenna | none over the kit's ratio | none | none | sign-off antenna |
| electrical | Liberty limits | one pin over: `u_bank_3.u_sram.u_macro/A_DIN[39]` slew 0.5998 ns at slow (at most 0.5952), both modes | none over | sign-off electrical |
| IR drop | 3% of the supply | 0.170% (VDD; VSS 0.162%) | 0.169% (VSS; VDD 0.164%) | sign-off ir |
| power | | 65.18 mW on the workload | 65.05 mW | sign-off power |
| coverage | 90% of lines and branches | 99.5% of lines, 98.9% of branches | the same | sign-off coverage |
| mutants | 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20, survivors listed | the same | sign-off mutants |
| rule reports | trunk on Metal4/Metal5, reserved tracks free, padding | trunk fails: 421 shapes off Metal4/Metal5; tracks and padding pass | trunk fails: 504; tracks and padding pass | own check `scripts/check_rules.py` |
| views | LEF and Liberty checked against the layout | LEF passes (size, pins, tracks, cover); Liberty at slow and fast pass, 0 of 678 figures off by over 0.01 ns | LEF passes (size, pins, tracks, cover); Liberty at slow and fast pass, 0 of 678 figures off by over 0.01 ns | `make views` |
## What is closed and what is open

Closed at the head (its flow files are commit 4c450f4's; release 1.0.4, commit 5de9160, had those of f8b7ebd and of release 1.0.1):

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
  left empty (the kit's rule pSD.b), the final views and the GDS. After each detailed
  route, a net left with neither wires nor guides is given guides and
  routed again (`flow/back.tcl`, `guide_lost_nets`). After each
  legalisation from the clock tree on, clock cells with a trunk pin under a
  reserved Metal4 track are moved clear of it (`flow/trunk.tcl`). Each
  stage depends on
  the content of its inputs (`flow/stamp.py`), so a checkout laid anew
  at the same path over a kept `build/` redoes nothing; the stamps hold
  absolute paths, so a clone at another path with a copy of `build/`
  redoes every stage.
- Sign-off of release 1.0.4's flow: SIGNOFF PASS on `full-14` (and
  `full-12`; `full-16` with 29), 28 checks with the record written, with
  setup met at every corner (the useful-skew stage delayed 7 capture
  clock pins) and hold met in both modes at every corner, with DRC of the
  kit's main rules only. On the head's `full-17` every check but
  electrical passes (see Open).
- Sign-off's DRC runs the kit's main and extra rules on the whole die
  (`[decks] extra_rules = true`): 862 rules, clean on `full-17`, in
  5,676 s. A release run of over 10,000 cells leaves the extra rules
  out, so the full `make signoff` is the run that checks them. The kit's
  density rules are not run.
- The hand-off views (`make views`): LEF abstract with the reserved tracks
  free and block shapes inside a track's cut obstructed on their own,
  Liberty at slow and fast, netlists, SPEF, SDC, and the rule reports,
  with the own LEF and Liberty checks.
- The project's own checks (`scripts/run_checks.sh`). Each has been seen
  failing on a bad input by `tests/checks/selftest_sim.sh` and
  `tests/checks/selftest_phys.sh`; the LEF and Liberty checks of the views
  by `tests/checks/selftest_views.sh` (its run is in `runs/runs.rst`).

Open (the trunk and electrical rows with their figures in `signoff/pending`):

- Clock trunk rule report: 421 trunk shapes off Metal4 and Metal5 beyond
  pin access on the head's `full-17` (full-13 the same), 504 on `full-14`
  (full-16, full-12 and full-11 the same, full-10 504, full-9 820,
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
  full-13). That rebuild ended with 421 trunk shapes, but SIGNOFF FAIL on
  one slew (below), and the change was withdrawn; full-17 later gave
  the same figures without it. Taking the copies before the antenna repair
  took the route stage from 353 to 36 shapes in a trial (`trunk-repair`),
  but its resumed run `full-15` ended with 594 shapes and the same slew
  failure as full-13, so it is withdrawn too.
- Electrical, a listed miss: on the head's `full-17`, as on `full-13`,
  the slew at slow on the SRAM data input
  `u_bank_3.u_sram.u_macro/A_DIN[39]` is 0.5998 ns against a limit of
  0.5952 ns, in both modes, so sign-off fails electrical (OPEN with the
  row `qru:electrical` in `signoff/pending`). The ECO round and the chain
  stage repair electrical limits before their routes and not after them,
  and the pin is over its limit from the ECO round's route on. The
  layout of `full-12`, `full-14` and `full-16` has no pin over its limit.
  No repair was tried.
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
  2184f00 (release 1.0.4's flow files) on this machine, gave full-13's
  figures instead (cell area 1.6366 mm2, wire length 7.4883 m, setup
  +0.040442 ns, hold +0.032169 ns, 421 trunk shapes and the slew miss
  above), and a picture that differs from full-16's over the whole logic
  area. full-13's record put its different route down to its withdrawn
  change to `flow/back.tcl`; full-17 shows that release 1.0.4's own
  flow gives that layout too. Where the two first part was not looked
  for, as no database of full-16 is kept.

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

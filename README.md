# Surgut-QRU

Surgut-QRU is one QR tracker slice of a G.fast vectoring chip. It keeps the
unitary factor Q and the upper-triangular factor R of 64 tone groups for an
eight-port line set, and applies each rank-one correction (u, v) from the
channel estimator with the Givens update, so that Q'R' = QR + uv^H. It is
one flat block, `qru`, in IHP SG13G2 for 115 MHz at the slow corner, with
eight 512x64 SRAM banks, a ten-multiplier complex rotator, an angle unit, a
bank crossbar, a sequencer and an AXI4-Lite register file.

![routed layout](runs/final.png)

The picture is the final layout of run `full-3` (see `runs/runs.rst`): even
banks along the north edge in R0, odd banks along the south edge in MX, the
corridor between banks 2/3 and 4/5, and the routed logic in the band. The
ECO round of `full-3e` changes it only in detail.

## Targets and results

The figures come from run `full-3e`: the flow of commit f3916da with the
final views taken from the ECO's setup round (5_3_eco_setup), which is
what this commit's flow builds, and the `signoff run signoff/qru.toml` and
own checks on its final layout. That run's DRC had not ended when this
was committed; its row gives the figure of run `full-3`, the same layout
before the ECO round (5_2_route), and says so.
The function figures (bench, coverage, mutants) come from the `full-3e` run.

RTL freeze: the RTL is frozen at commit 21fd192, and `rtl/` has not changed
since. The outline is derived from the first pass's routed cell area of
1,680,753 um2 at 52% utilisation (the plan's section Floorplan): a core of
4405.92 x 1258.74 um in a die of 4426.08 x 1281.42 um, set in the flow as
`CELL_AREA`.

| target | specification | measured | source |
|---|---|---|---|
| update throughput | at most 256 cycles per update | 227 | bench `+test=workload`, sign-off bench check |
| read-rotate-write loop | at most 8 cycles | 7 on the final netlist | own check `scripts/loop_cycles.sh`, run `full-3e` |
| core clock | 115 MHz at slow, 1.08 V, 125 C | setup WNS -0.604 ns, 165 endpoints, TNS -24.3 ns (sign-off slack) | run `full-3e` |
| hold | met at every corner | -0.051 ns at fast, -0.037 ns at typical, -0.034 ns at slow (sign-off slack) | run `full-3e` |
| skew within core_clk | at most 0.6 ns | 0.820 ns at slow (late arrivals, extracted) | own check, run `full-3e` |
| cells | estimated 32,000 | 74,375 after synthesis (64,944 without buffers), 101,123 in the final layout | run `full-3e` |
| utilisation | 52% of the routed design | 49.35% | own check, run `full-3e` |
| outline | 3.5:1 strip | 4426.08 x 1281.42 um die, 4405.92 x 1258.74 um core | plan |
| routing | no overflow, no DRC | global route: no overflow; detailed route: no violation; sign-off routing check: clean | runs `full-3` and `full-3e` |
| LVS | clean | clean | runs `full-3` and `full-3e` |
| DRC | clean | clean (density not checked by the deck run); `full-3e`'s DRC had not ended at this commit | run `full-3` |
| antenna | none over the kit's ratio | none (full-3: 4 nets over) | run `full-3e` |
| IR drop | 3% of the supply | 0.17% on VDD, 0.13% on VSS, with the feed at the chip's TopMetal2 crossings | runs `full-3` and `full-3e` |
| power | | 62.0 mW on the workload (full-3: 61.9 mW) | run `full-3e` |
| coverage | 90% of lines and branches | pass | sign-off coverage check |
| mutants | 26 of 30 and 14 of 20 | pass, 2 survivors listed | sign-off mutants check |

## What is closed and what is open

Closed at this commit:

- Specification (`doc/plan.rst`), interface (`doc/interface.rst`) and the
  review table (`doc/design_review.rst`).
- A bit-exact reference model with its own tests, and the testbench cases
  it generates.
- RTL of every unit at full size, and the self-checking testbench, whose
  twelve runs pass under `signoff run --only lock,design,bench`. Coverage and
  mutants pass; `make ci` runs both.
- Constraints for the `func` and `shift` modes.
- The flow from synthesis to GDS, rebuilt by `make signoff`: synthesis,
  floorplan, rules, power grid, scan, placement, clock tree, repair at each
  corner, global route without overflow and with antenna rounds, detailed
  route to no violation with an antenna round, the ECO's setup round on
  extracted wires with its own antenna round, final views (netlist, SPEF,
  SDC) and the GDS.
- Routing and antennas: sign-off's routing check passes on `full-3` and
  `full-3e`, and its antenna check on `full-3e`. LVS passes on both, and
  DRC on `full-3`.
- The project's own checks (`scripts/run_checks.sh`). Each has been seen
  failing on a bad input by `tests/checks/selftest_sim.sh` and
  `tests/checks/selftest_phys.sh`. On `full-3e`, scan shift, the four-state
  reset simulation, the loop, utilisation and TopMetal2 pass.
- In `signoff run` on `full-3e`: lock, design, size, bench, placement,
  structure, coverage, crossings, equiv, grid, macros, mutants, gatesim,
  parasitics, corners, exceptions, constrained, sdc, power, routing, rtl,
  ir and lvs pass, and antenna finds no net over the ratio (it failed only on its
  pending row from `full-3`, now removed).

Open (each with its figure in `signoff/pending`):

- The design is not signed off.
- Timing: setup misses by 0.604 ns at slow (165 endpoints) on the output
  queue's read multiplexer, which the ECO round routed again, and hold by
  up to 51 ps at the queue's scan inputs; 10 slew and 41 capacitance pins
  over the limits at slow, among them SRAM `A_DOUT` pins. The ECO's hold
  round is written but has not run.
- Port skew 0.516 ns against 0.5 ns on one input register.
- `full-3e`'s DRC had not ended at this commit; on `full-3`, the layout
  before the ECO round, it passes (the DRC run took 10,920 s, most of it in
  two flat rule groups of well and latch-up rules, and notes that density
  was not checked).
- Skew 0.820 ns against 0.6 ns; the clock trunk leaves Metal4 and Metal5
  on 5,976 shapes; 4 padded cells without a free site.
- `runs/signoff.csv` holds the figures of run `full-3`, the layout before
  the ECO round; the `full-3e` run had not ended at this commit.
- The cell count is about twice the estimate of 32,000. Most of it is the
  rotator, the angle unit and the 64-word output queue.
- Q drifts slowly from unitary, by about 0.3 LSB per update on the same
  group (about 120 LSB after 400 updates), so the estimator must reload a
  group's factors from time to time. The plan's section Accuracy gives the
  figures.
- Two mutant survivors that change nothing at a port, listed with their
  reasons in `runs/runs.rst`.

## Use

The required tools are the installed `signoff` command (the project's
sign-off), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog,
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
| `make layout` | the flow on to the routed database, final views and GDS |
| `make -C flow eco` | both ECO rounds on the routed database (setup at slow, then hold at fast) |
| `make power-sources` | rewrites `signoff/qru.power.toml`, the IR-drop feed points, from the power grid |
| `make checks` | the project's own checks on the final layout |
| `make signoff` | the layout, `signoff run signoff/qru.toml` and the own checks |
| `make cases` | regenerates `tests/cases` from the model |

`build/` may be a link to a folder outside the checkout. Every result is
rebuilt from committed files.

# Surgut-QRU

Surgut-QRU is one QR tracker slice of a G.fast vectoring chip. It keeps the
unitary factor Q and the upper-triangular factor R of 64 tone groups for an
eight-port line set, and applies each rank-one correction (u, v) from the
channel estimator with the Givens update, so that Q'R' = QR + uv^H. It is
one flat block, `qru`, in IHP SG13G2 for 115 MHz at the slow corner, with
eight 512x64 SRAM banks, a ten-multiplier complex rotator, an angle unit, a
bank crossbar, a sequencer and an AXI4-Lite register file.

![routed layout](runs/final.png)

The picture is the final layout of run `full-4` (see `runs/runs.rst`): even
banks along the north edge in R0, odd banks along the south edge in MX, the
corridor between banks 2/3 and 4/5, and the routed logic in the band.

## Targets and results

The final views of this commit come from the ECO's hold round
(5_5_eco_hold, run `full-5` in `runs/runs.rst`). On its own extraction
after the route, `full-5` reads setup -0.116 ns at slow (TNS -0.923),
hold +0.150 ns at slow and +0.024 ns at fast, and 2 nets over the antenna
ratio; its `signoff run` had not ended at this commit. The table's figures
come from run `full-4`: the flow of commit 6b2b790 (whose clock round is
that of commit 9c9f635) on full-3e's ECO setup round, with the ECO's clock
round (5_4_eco_clock) as the final views, and the `signoff run
signoff/qru.toml` and own checks on its final layout, which ended with
SIGNOFF FAIL (failed: antenna, and clocks on a stale pending row; open:
slack, electrical). The function figures (bench, coverage, mutants) come
from the `full-4` run.

RTL freeze: the RTL is frozen at commit 21fd192, and `rtl/` has not changed
since. The outline is derived from the first pass's routed cell area of
1,680,753 um2 at 52% utilisation (the plan's section Floorplan): a core of
4405.92 x 1258.74 um in a die of 4426.08 x 1281.42 um, set in the flow as
`CELL_AREA`.

| target | specification | measured | source |
|---|---|---|---|
| update throughput | at most 256 cycles per update | 227 | bench `+test=workload`, sign-off bench check |
| read-rotate-write loop | at most 8 cycles | 7 on the final netlist | own check `scripts/loop_cycles.sh`, run `full-4` |
| core clock | 115 MHz at slow, 1.08 V, 125 C | setup WNS -0.291 ns, 15 endpoints, TNS -1.53 ns (sign-off slack) | run `full-4` |
| hold | met at every corner | -0.134 ns at slow, -0.120 ns at typical, -0.127 ns at fast (sign-off slack); removal -0.023 ns at fast in shift mode | run `full-4` |
| skew within core_clk | at most 0.6 ns | 0.442 ns at slow, 0.208 at fast, 0.272 at typical | own check, run `full-4` |
| cells | estimated 32,000 | 74,375 after synthesis (64,944 without buffers), 101,559 in the final layout | run `full-4` |
| utilisation | 52% of the routed design | 49.44% | own check, run `full-4` |
| outline | 3.5:1 strip | 4426.08 x 1281.42 um die, 4405.92 x 1258.74 um core | plan |
| routing | no overflow, no DRC | global route: no overflow; detailed route: no violation; sign-off routing check: clean | runs `full-3` and `full-4` |
| LVS | clean | clean (the SRAMs as the kit's black boxes) | runs `full-3`, `full-3e` and `full-4` |
| DRC | clean | clean (density not checked by the deck run; the SRAMs as the kit's black boxes) | runs `full-3` and `full-4` |
| antenna | none over the kit's ratio | 3 nets over (worst 424.27 against 200, at bank 2's `A_DIN[48]`) | run `full-4` |
| port skew | at most 0.5 ns | met (sign-off clocks check) | run `full-4` |
| IR drop | 3% of the supply | 0.17% on VDD, 0.14% on VSS, with the feed at the chip's TopMetal2 crossings | run `full-4` |
| power | | 62.2 mW on the workload (full-3e: 62.0 mW) | run `full-4` |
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
  route to no violation with an antenna round, the ECO's setup round and
  its clock round on extracted wires, each with an antenna round, final
  views (netlist, SPEF at each corner's capacitance scale, SDC) and the
  GDS.
- Clock skew and port skew: the ECO's clock balance brought the skew from
  0.876 ns (full-3e, extracted at slow) to 0.442 ns, under the plan's
  0.6 ns at every corner, and sign-off's port skew check passes.
- Routing, LVS and DRC: sign-off's routing and LVS checks pass on
  `full-3`, `full-3e` and `full-4`, and DRC on `full-3` and `full-4` (it
  took 11,905 s on `full-4`, most of it in two flat rule groups, and notes
  that density was not checked).
- The project's own checks (`scripts/run_checks.sh`). Each has been seen
  failing on a bad input by `tests/checks/selftest_sim.sh` and
  `tests/checks/selftest_phys.sh`. On `full-4`, scan shift, the four-state
  reset simulation, the loop, skew, utilisation and TopMetal2 pass.
- In `signoff run` on `full-4`, as far as it had reported at this commit:
  lock, design, size, bench, coverage, structure, placement, crossings,
  equiv, grid, macros, mutants, gatesim, parasitics, corners, power,
  exceptions, constrained, sdc, routing, rtl, ir, lvs, drc and goals pass,
  and clocks fails only on its pending row from `full-3e` (port skew now
  met; the row is removed).

Open (each with its figure in `signoff/pending`):

- The design is not signed off.
- Timing: setup misses by 0.291 ns at slow (15 endpoints) on the output
  queue's read multiplexer into the output slots, and hold by up to
  0.134 ns at SRAM `A_DIN` pins from the crossbar (110 endpoints at
  fast), which the clock balance made later; removal misses by 23 ps at
  fast in shift mode from `axi_aresetn`. The ECO's hold rounds are written
  (`make -C flow eco`); on `full-4` the one at slow repaired setup and
  hold on its own estimate, and the one at fast stopped in the detailed
  route that they shared (DRT-0206). Started again with a detailed route
  each, the slow round's route was at 28 violations in its 13th iteration
  when it was stopped with the session, so neither is in the final layout.
- Electrical: one SRAM output, bank 1's `A_DOUT[6]`, at 72.05 fF against
  64 at slow (and 64.86 fF at typical).
- Antenna: 3 nets over the ratio, left by the clock round's antenna round.
- The clock trunk leaves Metal4 and Metal5 on 6,457 shapes beyond pin
  access; 17 padded cells without a free site.
- `runs/signoff.csv` holds the figures of run `full-4`.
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
| `make -C flow eco_clock` | the ECO's setup and clock rounds on the routed database |
| `make -C flow eco` | those and the hold round (electrical limits, setup and hold at slow, fast hold through the hold views, delay cells at the input ports), which the final views take |
| `make power-sources` | rewrites `signoff/qru.power.toml`, the IR-drop feed points, from the power grid |
| `make checks` | the project's own checks on the final layout |
| `make signoff` | the layout, `signoff run signoff/qru.toml` and the own checks |
| `make cases` | regenerates `tests/cases` from the model |

`build/` may be a link to a folder outside the checkout. Every result is
rebuilt from committed files.

# Surgut-QRU

Surgut-QRU is one QR tracker slice of a G.fast vectoring chip. It keeps the
unitary factor Q and the upper-triangular factor R of 64 tone groups for an
eight-port line set, and applies each rank-one correction (u, v) from the
channel estimator with the Givens update, so that Q'R' = QR + uv^H. It is
one flat block, `qru`, in IHP SG13G2 for 115 MHz at the slow corner, with
eight 512x64 SRAM banks, a ten-multiplier complex rotator, an angle unit, a
bank crossbar, a sequencer and an AXI4-Lite register file.

![routed layout](runs/final.png)

The picture is the final layout of run `full-5` (see `runs/runs.rst`): even
banks along the north edge in R0, odd banks along the south edge in MX, the
corridor between banks 2/3 and 4/5, and the routed logic in the band.

## Targets and results

The figures come from run `full-5` (see `runs/runs.rst`): the flow of
commit e34ba2c, whose ECO hold round (5_5_eco_hold) ran on full-4's clock
round and gives this commit's final views, with `signoff run
signoff/qru.toml` (signoff 1.6d) and the own checks on its final layout.
It ended SIGNOFF OPEN: every failing check is on the pending list
(open: slack, electrical, antenna). The function figures (bench, coverage, mutants)
come from the same run.

RTL freeze: the RTL is frozen at commit 21fd192, and `rtl/` has not changed
since. The outline is derived from the first pass's routed cell area of
1,680,753 um2 at 52% utilisation (the plan's section Floorplan): a core of
4405.92 x 1258.74 um in a die of 4426.08 x 1281.42 um, set in the flow as
`CELL_AREA`.

| target | specification | measured | source |
|---|---|---|---|
| update throughput | at most 256 cycles per update | 227 | bench `+test=workload`, sign-off bench check, run `full-5` |
| read-rotate-write loop | at most 8 cycles | 7 on the final netlist | own check `scripts/loop_cycles.sh`, run `full-5` |
| core clock | 115 MHz at slow, 1.08 V, 125 C | setup WNS -0.116 ns, 16 endpoints, TNS -0.923 ns (sign-off slack) | run `full-5` |
| hold | met at every corner | met at slow, typical and fast in both modes, removal too (sign-off slack) | run `full-5` |
| skew within core_clk | at most 0.6 ns | 0.451 ns at slow, 0.208 at fast, 0.272 at typical | own check, run `full-5` |
| cells | estimated 32,000 | 74,375 after synthesis (64,944 without buffers), 102,033 in the final layout | run `full-5` |
| utilisation | 52% of the routed design | 49.58% | own check, run `full-5` |
| outline | 3.5:1 strip | 4426.08 x 1281.42 um die, 4405.92 x 1258.74 um core | plan |
| routing | no overflow, no DRC | global route: no overflow; detailed route: no violation; sign-off routing check: clean | run `full-5` |
| LVS | clean | clean (the SRAMs as the kit's black boxes) | run `full-5` |
| DRC | clean | clean, 12,340 s (density not checked by the deck run; the SRAMs as the kit's black boxes) | run `full-5` |
| antenna | none over the kit's ratio | 2 nets over (424.27 against 200 at bank 2's `A_DIN[48]`, 225.05 at `place33754/A`) | run `full-5` |
| electrical | Liberty limits | 1 pin over: bank 4's `A_DOUT[17]` at 68.23 fF against 64 at slow | run `full-5` |
| port skew | at most 0.5 ns | met (sign-off clocks check) | run `full-5` |
| IR drop | 3% of the supply | 0.17% on VDD, 0.15% on VSS, with the feed at the chip's TopMetal2 crossings | run `full-5` |
| power | | 62.3 mW on the workload (full-4: 62.2 mW) | run `full-5` |
| coverage | 90% of lines and branches | pass | sign-off coverage check, run `full-5` |
| mutants | 26 of 30 and 14 of 20 | pass, 2 survivors listed | sign-off mutants check, run `full-5` |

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
  route to no violation with an antenna round, and the ECO on extracted
  wires: its setup round, its clock round and its hold round, each with a
  detailed route and an antenna round; then the final views (netlist, SPEF
  at each corner's capacitance scale, SDC) and the GDS.
- Hold: the hold round repairs the fast corner's hold at slow through hold
  views, and gives the AXI inputs and `rst_n` a delay cell for scan shift.
  On `full-5` sign-off reads hold and removal met at every corner in both
  modes (full-4: -0.134 ns, 110 endpoints at fast).
- Clock skew and port skew: 0.451 ns at slow, under the plan's 0.6 ns at
  every corner, and sign-off's port skew check passes.
- Routing, LVS and DRC pass on `full-5` (DRC took 12,340 s, and notes
  that density was not checked), as on the earlier passes.
- The project's own checks (`scripts/run_checks.sh`). Each has been seen
  failing on a bad input by `tests/checks/selftest_sim.sh` and
  `tests/checks/selftest_phys.sh`. On `full-5`, scan shift, the four-state
  reset simulation, the loop, skew, utilisation and TopMetal2 pass.
- In `signoff run` on `full-5`: lock, design, size, bench, coverage,
  structure, placement, crossings, equiv, grid, macros, mutants, gatesim,
  parasitics, corners, exceptions, constrained, clocks, sdc, power,
  routing, rtl, ir, lvs, drc and goals pass; the run ends SIGNOFF OPEN.

Open (each with its figure in `signoff/pending`):

- The design is not signed off.
- Setup misses by 0.116 ns at slow (16 endpoints, TNS 0.923 ns) on the
  output queue's read multiplexer into the output slots and in the
  rotator.
- Electrical: one SRAM output, bank 4's `A_DOUT[17]`, at 68.23 fF against
  64 at slow.
- Antenna: 2 nets over the ratio.
- The closing round (`make -C flow eco_close`: buffers at macro inputs
  over the antenna ratio, then setup and hold in two passes) is written
  but not in the final chain. On `full-5` it left no antenna net and setup
  at -0.095 ns (TNS -0.376 ns) on its own extraction, in the rotator and
  the queue's read multiplexer, with one buffer at 9 loads against the
  fanout limit of 8; sign-off has not read it (see `runs/runs.rst`).
- The clock trunk leaves Metal4 and Metal5 on 6,465 shapes beyond pin
  access; 5 padded cells without a free site.
- `runs/signoff.csv` holds the figures of run `full-5`.
- The cell count is about twice the estimate of 32,000. Most of it is the
  rotator, the angle unit and the 64-word output queue.
- Q drifts from unitary by about 0.25 LSB per update of one group, from a
  bias of +0.056 LSB per rotation in the angle unit's c and s. The
  estimator must reload a group's factors at least every 40 updates. The
  plan's section Accuracy gives the cause, a candidate fix in the model
  and the figures; the RTL keeps the frozen angle unit.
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
| `make -C flow eco_close` | the closing round on the hold round's database (not in the final chain) |
| `make power-sources` | rewrites `signoff/qru.power.toml`, the IR-drop feed points, from the power grid |
| `make checks` | the project's own checks on the final layout |
| `make signoff` | the layout, `signoff run signoff/qru.toml` and the own checks |
| `make cases` | regenerates `tests/cases` from the model |

`build/` may be a link to a folder outside the checkout. Every result is
rebuilt from committed files.

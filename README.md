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
round, with `signoff run signoff/qru.toml` (signoff 1.6d) and the own
checks on its final layout. That database stacks four commits' ECO rounds,
which the flow of this commit has replaced by one chain.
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
| cells | 75,000 planned at synthesis (the plan's section Size) | 74,375 after synthesis (64,944 without buffers), 102,033 in the final layout | run `full-5` |
| die area | at most 5,672,000 um2 | 5,671,670 um2 | sign-off goals, run `full-5` |
| utilisation | 52% of the routed design | 49.58% | own check, run `full-5` |
| outline | 3.5:1 strip | 4426.08 x 1281.42 um die, 4405.92 x 1258.74 um core | plan |
| routing | no overflow, no DRC | global route: no overflow; detailed route: no violation; sign-off routing check: clean | run `full-5` |
| LVS | clean | clean (the SRAMs as the kit's black boxes) | run `full-5` |
| DRC | clean | clean, main and extra rules, 12,340 s (density not checked by the deck run; the SRAMs as the kit's black boxes) | run `full-5` |
| antenna | none over the kit's ratio | 2 nets over (424.27 against 200 at bank 2's `A_DIN[48]`, 225.05 at `place33754/A`) | run `full-5` |
| electrical | Liberty limits | 1 pin over: bank 4's `A_DOUT[17]` at 68.23 fF against 64 at slow | run `full-5` |
| port skew | at most 0.5 ns | met (sign-off clocks check) | run `full-5` |
| IR drop | 3% of the supply | 0.17% on VDD, 0.15% on VSS, with the feed at the chip's TopMetal2 crossings | run `full-5` |
| power | | 62.3 mW on the workload (full-4: 62.2 mW) | run `full-5` |
| coverage | 90% of lines and branches | pass | sign-off coverage check, run `full-5` |
| mutants | 26 of 30 and 14 of 20 | pass, 2 survivors listed | sign-off mutants check, run `full-5` |

## What is closed and what is open

The figures above are still those of run `full-5`, the last run that
reached sign-off. The flow has since been reworked into one chain (see
below). Its first clean rebuild, run `full-6` at commit ae4aafc, stopped
in the route stage's antenna round on a placement check (diodes against
padded cells). The second, run `full-7` at commit 22508c6, reached the
routed database clean and stopped in its ECO round on a trunk net routed
above Metal5 by the global router; both causes are fixed in the flow, and
`runs/runs.rst` has both records. full-7's ECO round and final views
were then run stage by stage at commit 379a223: on the flow's own
extraction setup misses by 0.273 ns at slow (TNS 1.729 ns, in the
rotator) and hold by 0.192 ns at slow and 0.106 ns at fast, on scan hops
into the output queue's gated entries. Its sign-off (DRC and LVS not yet
reported at this commit) found 11 clock trunk nets open after the ECO's
trunk and full routes, which carry those hold misses and a port skew of
0.503 ns; the SRAM output capacitance miss is gone, and one antenna net
is left. The block is not signed off.

Closed at this commit:

- Specification (`doc/plan.rst`), interface (`doc/interface.rst`), the
  review table (`doc/design_review.rst`) and the integration notes
  (`doc/integration.rst`, with generated pin and clock tables).
- A bit-exact reference model with its own tests, and the testbench cases
  it generates. The model has an optional unbiased angle, which shows the
  cause of the factor drift (the plan's section Accuracy).
- RTL of every unit at full size, and the self-checking testbench, whose
  twelve runs pass under `signoff run --only lock,design,bench`. Coverage and
  mutants pass; `make ci` runs both.
- Constraints for the `func` and `shift` modes.
- The flow from synthesis to GDS as one chain, rebuilt by `make signoff`:
  synthesis, floorplan, rules, power grid, scan, placement with the SRAM
  output capture flops fixed at their pins, clock tree, repair at each
  corner with a setup margin of 0.35 ns and a transition bound of 0.75 ns
  on data nets, global route without overflow and with antenna rounds, the
  clock trunk routed first and alone on Metal4 and Metal5, detailed route
  with an antenna round, and one ECO round on extracted wires (clock
  balance, buffers at macro inputs over the antenna ratio, setup and hold
  in two passes with fast hold through hold views, delay cells at the AXI
  inputs and `rst_n`) with one incremental route and its antenna rounds;
  then the final views and the GDS. Each stage depends on the content of
  its inputs (`flow/stamp.py`), so a checkout laid anew over a kept
  `build/` redoes nothing.
- Sign-off's DRC runs the kit's main rule set, as a release of over 10,000
  cells does (`[decks] extra_rules = false`); with the extra rules as well, full-5's
  DRC took 12,340 s.
- The hand-off views (`make views`): LEF abstract with the reserved tracks
  free, Liberty at slow and fast, netlists, SPEF, SDC, and the rule
  reports, with the own LEF and Liberty checks. Both pass on `full-5`.
- The project's own checks (`scripts/run_checks.sh`). Each has been seen
  failing on a bad input by `tests/checks/selftest_sim.sh` and
  `tests/checks/selftest_phys.sh`; the LEF and Liberty checks of the views
  by the inputs listed in `runs/runs.rst`.

Open (each with its figure in `signoff/pending`):

- The design is not signed off, and no clean rebuild of one commit has yet
  reached GDS.
- Setup misses by 0.116 ns at slow on `full-5` (16 endpoints, TNS 0.923 ns)
  on the output queue's read multiplexer and in the rotator.
- Electrical: one SRAM output, bank 4's `A_DOUT[17]`, at 68.23 fF against
  64 at slow on `full-5`. The capture flops now stand at their pins.
- Antenna: 2 nets over the ratio on `full-5`. One of them is a repair
  buffer driving `A_DIN[48]` of banks 0 and 2, 846 um apart, whose diodes
  cannot stand by the pins inside the SRAM halos; the ECO round now
  buffers such macro inputs.
- Rule reports on `full-5`: 6,465 clock trunk shapes off Metal4 and Metal5
  beyond pin access, left by the detailed router, which has one layer range
  for every net; 5 padded cells with a diode against them. The flow now
  routes the trunk first and alone and legalises diodes with the padding;
  neither has reached a final layout yet.
- `runs/signoff.csv` holds the figures of run `full-5`.
- Q drifts from unitary by about 0.25 LSB per update of one group, from a
  bias of +0.056 LSB per rotation in the angle unit's c and s. The
  estimator must reload a group's factors at least every 40 updates. The
  plan's section Accuracy gives the cause, a candidate fix in the model
  and the figures; the RTL keeps the frozen angle unit.
- Two mutant survivors that change nothing at a port, listed with their
  reasons in `runs/runs.rst`.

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
| `make layout` | the flow on to the routed database, the ECO round, final views and GDS |
| `make -C flow eco` | the flow to the ECO round's database |
| `make views` | the hand-off views of the final layout and their own checks, in `build/flow/views` |
| `make -C flow integration_tables RUN=name` | regenerates the pin and clock tables of the integration notes from the final layout |
| `make power-sources` | rewrites `signoff/qru.power.toml`, the IR-drop feed points, from the power grid |
| `make checks` | the project's own checks on the final layout |
| `make signoff` | the layout, `signoff run signoff/qru.toml` and the own checks |
| `make cases` | regenerates `tests/cases` from the model |

`build/` may be a link to a folder outside the checkout. Every result is
rebuilt from committed files.

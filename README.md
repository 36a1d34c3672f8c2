# Surgut-QRU

Surgut-QRU is one QR tracker slice of a G.fast vectoring chip. It keeps the
unitary factor Q and the upper-triangular factor R of 64 tone groups for an
eight-port line set, and applies each rank-one correction (u, v) from the
channel estimator with the Givens update, so that Q'R' = QR + uv^H. It is
one flat block, `qru`, in IHP SG13G2 for 115 MHz at the slow corner, with
eight 512x64 SRAM banks, a ten-multiplier complex rotator, an angle unit, a
bank crossbar, a sequencer and an AXI4-Lite register file.

![placed layout](runs/place.png)

The picture is the detailed placement of run `place-4` (see `runs/runs.rst`):
even banks along the north edge in R0, odd banks along the south edge in MX,
the corridor between banks 2/3 and 4/5, and the logic in the band.

## Targets and results

Figures come from commit e97fea4, run in a clean clone as `.ci/run` runs it. The layout is placed, not yet routed,
so every timing figure is with ideal clocks and without extracted parasitics.

| target | specification | measured | source |
|---|---|---|---|
| update throughput | at most 256 cycles per update | 227 | bench `+test=workload`, sign-off bench check |
| read-rotate-write loop | at most 8 cycles | 7 (by design, asserted in the RTL) | core unit bench |
| core clock | 115 MHz at slow, 1.08 V, 125 C | placed setup WNS +0.067 ns (5% OCV, 0.26 ns uncertainty, ideal clocks) | run `place-4` |
| placed timing | within 5% of the period (WNS no worse than -0.43 ns) | +0.067 ns | run `place-4` |
| cells | estimated 32,000 | 75,312 after synthesis (65,339 without buffers) | run `place-4` |
| utilisation | 52% of the routed design | 52.2% at placement | run `place-4` |
| outline | 3.5:1 strip | 4148.16 x 1202.04 um die, 4128.00 x 1179.36 um core | run `place-4` |
| coverage | 90% of lines and branches | pass | sign-off coverage check |
| mutants | 26 of 30 and 14 of 20 | pass, 2 survivors listed | sign-off mutants check |
| skew, IR drop, DRC, LVS, routed timing | see the statement of work | not run yet | |

## What is closed and what is open

Closed at this commit:

- Specification (`doc/plan.rst`), interface (`doc/interface.rst`) and the
  review table (`doc/design_review.rst`).
- A bit-exact reference model with its own tests, and the testbench cases
  it generates.
- RTL of every unit at full size, and the self-checking testbench, whose
  twelve runs pass under `signoff run --only lock,design,bench`. Coverage and
  mutants pass.
- Constraints for the `func` and `shift` modes, and the flow through
  synthesis, floorplan, the manufacturability rules, power grid, scan flop
  replacement and placement.

Open:

- Clock tree, routing, GDS, the hand-off views and the full sign-off run
  (`make signoff`) are not written yet, so the design is not signed off.
  The items stand in `signoff/pending`.
- The cell count is about twice the estimate of 32,000. Most of it is the
  rotator, the angle unit and the 64-word output queue; see `runs/runs.rst`.
- Q drifts slowly from unitary, by about 0.3 LSB per update on the same
  group (about 120 LSB after 400 updates), so the estimator must reload a
  group's factors from time to time. The plan's section Accuracy gives the
  figures.
- Two mutant survivors that change nothing at a port, listed with their reasons in `runs/runs.rst`.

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
| `make cases` | regenerates `tests/cases` from the model |

`build/` may be a link to a folder outside the checkout. Every result is
rebuilt from committed files.

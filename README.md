# Levanzo-TKF

Levanzo-TKF is the near-memory top-k filter engine of a CXL Type 3 memory expander, one engine for each DDR5
channel. A scan streams stored INT8 vectors past one query, scores each vector with an exact 32-bit inner product
over 32 lanes, and keeps the best candidates in four min-heaps for re-ranking by the host.

Vectors arrive as 256-bit beats on the `vec_` stream, queries and scan descriptors on the 128-bit `cmd_` port, and
candidates leave on the 64-bit `res_` stream. All three are valid/ready on the core clock `clk` (941 ps, 1.0625
GHz). Control and status registers sit on the chip's 16-bit register ring (`ring_` ports), clocked by `clk_ring`
(5.0 ns), which is asynchronous to `clk`. The block is timed in three modes: `func`, `capture` (at-speed scan
capture) and `shift` (scan shift at 100 MHz). Ports and registers are specified in `doc/interface.rst`, the design
in `doc/plan.rst` and the rules for the chip in `doc/integration.rst`.

The block is one flat hard macro in ASAP7, written in SystemVerilog. It holds five SRAM macros, the 64x256 query
memory and a 256x128 heap memory for each bank. In run r24 the die is 219.456 x 138.780 um (30,456.1 um2), with
67,092 cells in the final layout (59,605 synthesized, and 767 spare cells in 59 groups).

![Routed layout of levanzo_tkf](runs/layout.png)

*The routed block, drawn by `make picture` from the GDS of run r24.*

## Targets

The current release is 1.2, the commit that adds `runs/r24_release_1_2.rst`. Its figures come from run r24, one
`make signoff` of commit 8cec564 from an empty build, since the release commit changes no file that a flow stage
reads. Timing is sign-off's on extracted wires, and power comes from the power runs on the final netlist at the
typical corner. The SRAM models are typical only, so SRAM power is an estimate.

| Figure | Target | Measured | Run |
|---|---|---|---|
| setup at SS, func and capture | 941 ps with 5% OCV, and no worse than +7.8 ps | +9.0 ps | r24 |
| setup at SS, shift | 10 ns | +102.0 ps | r24 |
| hold at FF | met, and within 2% of +5.6 ps | +3.7 ps, release target missed | r24 |
| clock insertion at SS | within 2% of 368.5 ps | 361.8 ps | r24 |
| clock skew at SS | within 2% of 70.5 ps | 73.6 ps, missed | r24 |
| port registers from the mean | 47.05 ps, and within 2% of 34.9 ps | 35.2 ps (capture at SS) | r24 |
| clock-pin slew at TT | at most 60 ps | 26.2 ps (the SDC sets no clock-path limit) | r24 |
| idle standard-cell power | 15% of full rate, and within 2% of 1.77 mW | 9.68% (1.80 mW) | r24 |
| one beat in four | 40% of full rate, and within 2% of 6.09 mW | 32.93% (6.13 mW) | r24 |
| full-rate standard-cell power | within 2% of 18.54 mW | 18.60 mW | r24 |
| SRAM estimate at idle | at most 3.6 mW | 3.50 mW | r24 |
| spare groups | every row point within 15 um | 59 groups, 767 cells, 12.83 um, 0.2 uW | r24 |
| stream efficiency, 128 dimensions | at least 0.99 | 1.00 (4,800 beats in 4,800 cycles) | r24 |
| static IR drop | at most 2% per rail | 0.46% on VDD | r24 |
| starting utilization | 54% +- 1 point | 53.90% (57.17% at the end) | r24 |
| SLVT share | at most 25% | 0.90% | r24 |
| die area | at most 30,457 um2 | 30,456.1 um2 | r24 |
| DRC, LVS | clean | clean | r24 |
| mutants caught, all / control | 85% / 70% | 83.3%, open / 85.0% | r24 |

In a row with two targets the first is the specification's and the second the release's, which holds each
figure of release 1.1 (run r21) to within 2%. Release 1.1's own targets of 1.2 mW at idle, 300 ps of insertion
and 70 ps of skew stay missed (Open).

## Releases

| Release | Commit | Run | Verdict | What changed |
|---|---|---|---|---|
| 1.0 | 7cb8047 | r17 | SIGNOFF OPEN, 28 passed, mutants open | outline goal in the locked limits, hold models, mutant stand-in |
| 1.1 | 3af8044 | r21 | SIGNOFF OPEN, 28 passed, mutants open | SRAM clock gates, tree and ECO stages for idle power, four release targets missed |
| 1.2 | 076f6ca | r24 | SIGNOFF OPEN, 28 passed, mutants open | 59 spare groups in the base, hold-clock ECO step, digest of the base layers, skew and hold targets missed |

No release is signed off. `doc/releases.rst` gives each release's run, figures, and what it closed and left open.

## Build and test

The project needs these installed tools:

- `signoff`, the sign-off command (`signoff help`). Only a verdict of SIGNOFF PASS signs the block off.
- OpenROAD with ORFS and its ASAP7 platform (`FLOW_HOME`, by default `/opt/orfs/flow`), and OpenSTA (`sta`)
- Yosys with `read_slang`, Verilator and Icarus Verilog
- SBY with Yosys's ABC and Z3, for the mutant stand-in
- KLayout with NumPy in its Python, for the layout picture

`.ci/run` installs make, patch, Python 3 with PyYAML and GNU time where they are missing.

| Target | Does |
|---|---|
| `make ci` | the test command that `.ci/run` calls: `signoff run --only lock,design,bench,coverage,mutants`, lock, design and bench of release 1.2.1 (`make eco-tree`), the flow through placement with `check-place` (every endpoint constrained, every constraint matched, legal macros, connected supplies, spares whole), `early`, and `check-floorplan`, each with its fault run |
| `make signoff` | release 1.2.1, not yet run whole: release 1.2's layout (`final`), `change` (digest check, patch on spares), `change-route`, `change-final`, `eco-views`, sign-off of `signoff/levanzo_tkf_eco.toml` with `--record`, own checks; `make signoff-base` is release 1.2's |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final` | one flow stage and those ahead of it |
| `make views` | hand-off views in `build/views`, listed in `doc/integration.rst` |
| `make checks` | own checks on the final layout: `scan-shift`, `reset-x`, `sram-scan`, `utilization`, `slvt`, `power`, `clock-power`, `clock-latency`, `views-compare`, `mutant-standin`, `spares` |
| `make base-digest-check` | the final layout's base layers and pins against `views/levanzo_tkf.base.txt` (`base-digest` writes it) |
| `make checks-faults` | each own check on a bad input, where it must fail |
| `make picture` | `runs/layout.png` from the final GDS |
| `make clean` | removes `build/flow` |

Every output goes under `build/`, which can be a link to a cache folder. A stage is redone when the content of
its inputs changes. `THREADS` is pinned to 8 and is part of every stage's inputs.

## Open

`signoff run --release` has not been run, because `signoff/pending` is not empty. Its rows:

| Key | Item, best figure |
|---|---|
| `levanzo_tkf:mutants:all` | `tool:` row, 83.3% (25 of 30) against 85%. No survivor can change a port, and `make mutant-standin` stands in. |
| `release-1.1-idle-power` | 1.77 mW against 1.2 mW, set by the free-running trunk and leaves |
| `release-1.1-clock-latency` | 368.5 ps against 300 ps, set by the depth of the `BUFx12` tree |
| `release-1.1-clock-skew` | 70.5 ps against 70 ps, set by the balance of gated against free-running branches |
| `release-1.1-hold` | +5.6 ps against +5.8 ps, set by the input buffer of `vec_valid` |
| `release-1.2-hold` | +3.7 ps against +5.6 ps, at `u_cmd/err_query`, whose input path is RVT |
| `release-1.2-clock-skew` | 73.6 ps against 70.5 ps, on the tree built on the placement with spares |

Each row gives its attempts, and `doc/releases.rst` (Release 1.1, Open) the detail. Known weaknesses:

- The query macro reads in every cycle of an open scan, which is most of the idle SRAM estimate. Review finding D4
  (`doc/design_review.rst`) stays open by design.
- The mutant stand-in compares no mutant with the design. It leaves out the first reset after power-up and any state
  that the testbench does not reach.
- The SRAM models' unknown read data after an idle edge is no longer reached behind the gates.
- The 50 ps margin for delay buffers behind gates and the ECO stage's 20 ps are each read from one layout.
- The router's own count cannot judge an incremental detailed route on this layout (run r13).
- The layout picture draws M2 to M4 as one routing density, and does not mark the spares.
- After the ECO stage's hold-clock step the timer's summary reads a stale -1164 ps of setup, while path searches
  read +12.0 ps (`runs/r22_spares.rst`).

# Levanzo-TKF

Levanzo-TKF is the near-memory top-k filter engine of a CXL Type 3 memory expander, one engine for each DDR5
channel. A scan streams stored INT8 vectors past one query, scores each vector with an exact 32-bit inner product
over 32 lanes, and keeps the best candidates in four min-heaps for re-ranking by the host.

Vectors arrive as 256-bit beats on the `vec_` stream, queries and scan descriptors on the 128-bit `cmd_` port, and
candidates leave on the 64-bit `res_` stream. All three are valid/ready on the core clock `clk` (941 ps, 1.0625
GHz). Control and status registers sit on the chip's 16-bit register ring (`ring_` ports), clocked by `clk_ring`
(5.0 ns), which is asynchronous to `clk`. The block is timed in three modes: `func`, `capture` (at-speed scan
capture) and `shift` (scan shift at 100 MHz). Ports and registers are in `doc/interface.rst`, the design in
`doc/plan.rst` and the rules for the chip in `doc/integration.rst`.

The block is one flat hard macro in ASAP7, written in SystemVerilog. It holds five SRAM macros, the 64x256 query
memory and a 256x128 heap memory for each bank. The die is 219.456 x 138.780 um (30,456.1 um2), with 67,092
cells in the final layout of run r25, of them 767 spare cells in 59 groups.

![Routed layout of levanzo_tkf](runs/layout.png)

*The routed block, drawn by `make picture` from the GDS of release 1.2.1 (run r25).*

## Targets

The current release is 1.2.1, the commit that adds `runs/r25_release_1_2_1.rst`, a change in metal only on
release 1.2's layout. Run r25 built that layout from an empty build and signed off the change with `make signoff`
at commit 3ef7785, and its checks on the changed layout passed at 87ceddf. Timing is sign-off's on extracted wires,
and power comes from the power runs on the final netlist at the typical corner. SRAM power is an estimate, as the
SRAM models are typical only.

| Figure | Target | Measured | Run |
|---|---|---|---|
| base layers against release 1.2 | no cell added, removed, moved or resized | 0, 20 nets rerouted | r25 |
| setup at SS, func and capture | 941 ps with 5% OCV, and no worse than +7.8 ps | +8.95 ps | r25 |
| setup at SS, shift | 10 ns | +94.2 ps | r25 |
| hold at FF | met, and within 2% of +5.6 ps | +3.76 ps, release target missed | r25 |
| clock insertion at SS | within 2% of 368.5 ps | 361.8 ps | r25 |
| clock skew at SS | within 2% of 70.5 ps, and 1 ps of 73.6 ps | 73.6 ps, first target missed | r25 |
| port registers from the mean | 47.05 ps, and within 1 ps of 35.2 ps | 35.2 ps (capture at SS) | r25 |
| clock-pin slew at TT | at most 60 ps | 26.2 ps | r25 |
| idle standard-cell power | 15% of full rate, and within 2% of 1.77 mW | 9.69% (1.80 mW) | r25 |
| one beat in four | 40% of full rate, and within 2% of 6.09 mW | 32.94% (6.13 mW) | r25 |
| full-rate standard-cell power | within 2% of 18.54 mW | 18.61 mW | r25 |
| SRAM estimate at idle | at most 3.6 mW | 3.50 mW | r25 |
| spare groups | every row point within 15 um | 59 groups, 767 cells (9 used), 12.83 um | r25 |
| stream efficiency, 128 dimensions | at least 0.99 | 1.00 (4,800 beats in 4,800 cycles) | r25 |
| static IR drop | at most 2% per rail | 0.46% on VDD | r25 |
| starting utilization | 54% +- 1 point | 53.90% (57.17% at the end) | r25 |
| SLVT share | at most 25% | 0.90% | r25 |
| die area | at most 30,457 um2 | 30,456.1 um2 | r25 |
| DRC, LVS | clean | clean | r25 |
| mutants caught, all / control | 85% / 70% | 83.3%, open / 85.0% | r25 |

In a row with two targets the first is the specification's and the second the release's. Release 1.2 holds each
figure of release 1.1 (run r21) to within 2%, and release 1.2.1 holds skew and port spread to within 1 ps of 1.2.

## Releases

| Release | Commit | Run | Verdict | What changed |
|---|---|---|---|---|
| 1.0 | 7cb8047 | r17 | SIGNOFF OPEN | outline goal in the locked limits, hold models, mutant stand-in |
| 1.1 | 3af8044 | r21 | SIGNOFF OPEN | SRAM clock gates, tree and ECO stages for idle power |
| 1.2 | 076f6ca | r24 | SIGNOFF OPEN | 59 spare groups, hold-clock ECO step, digest of the base layers |
| 1.2.1 | fe3600a | r25 | SIGNOFF OPEN | `ERROR.BAD_ADDRESS` in metal only, RTL assertions held off in shift |

Each verdict has 28 checks passed and the mutant draw open, so no release is signed off. `doc/releases.rst` gives
each release's run, figures, and what it closed and left open.

## Build and test

The project needs `signoff`, the sign-off command (only SIGNOFF PASS signs the block off), OpenROAD with ORFS and
its ASAP7 platform (`FLOW_HOME`, by default `/opt/orfs/flow`), OpenSTA, Yosys with `read_slang`, Verilator, Icarus
Verilog, SBY with ABC and Z3 for the mutant stand-in, and KLayout with NumPy for the layout picture.

`.ci/run` installs make, patch, Python 3 with PyYAML and GNU time where they are missing.

| Target | Does |
|---|---|
| `make ci` | the test command of `.ci/run`: `signoff run --only lock,design,bench,coverage,mutants`, the same but coverage and mutants for release 1.2.1, the flow through placement with `check-place`, `early`, and `check-floorplan`, each with its fault run |
| `make signoff` | release 1.2.1: release 1.2's layout (`final`), `change` (digest check, patch on spares), `change-route`, `change-final`, `eco-views`, sign-off of `signoff/levanzo_tkf_eco.toml` with `--record`, `eco-checks` and `eco-checks-final`; `make signoff-base` is release 1.2's |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final` | one flow stage and those ahead of it |
| `make views` | hand-off views in `build/views`, listed in `doc/integration.rst` |
| `make checks` | own checks on release 1.2's final layout (scan shift, four-state reset, SRAM gates in scan, utilization, SLVT share, power, clock power and latency, views against flat timing, mutant stand-in, spares) |
| `make base-digest-check` | the final layout's base layers and pins against `views/levanzo_tkf.base.txt` |
| `make checks-faults` | each own check on a bad input, where it must fail |
| `make eco-checks`, `eco-checks-final`, `eco-faults` | release 1.2.1's checks (cases, four-state reset, scan shift after functional use, equivalence of the assertion patch), `make checks` on the changed layout, their faults |
| `make picture` | `runs/layout.png` from the final GDS |

Every output goes under `build/`, which can be a link to a cache folder. A stage is redone when the content of
its inputs changes. `THREADS` is pinned to 8 and is part of every stage's inputs.

## Open

`signoff run --release` is not run while `signoff/pending` has rows:

| Key | Item, best figure |
|---|---|
| `levanzo_tkf:mutants:all`, `levanzo_tkf_eco:mutants:all` | `tool:` rows, 83.3% (25 of 30) against 85%; `make mutant-standin` stands in |
| `release-1.1-idle-power` | 1.77 mW against 1.2 mW, set by the free-running trunk and leaves |
| `release-1.1-clock-latency` | 368.5 ps against 300 ps, set by the depth of the `BUFx12` tree |
| `release-1.1-clock-skew` | 70.5 ps against 70 ps, set by gated against free-running branches |
| `release-1.1-hold` | +5.6 ps against +5.8 ps, set by the input buffer of `vec_valid` |
| `release-1.2-hold` | +3.7 ps against +5.6 ps, at `u_cmd/err_query`, whose input path is RVT |
| `release-1.2-clock-skew` | 73.6 ps against 70.5 ps, on the tree built on the placement with spares |

Each row gives its attempts, and `doc/releases.rst` the detail. Known weaknesses:

- The query macro reads in every cycle of an open scan, most of the idle SRAM estimate (review finding D4).
- The mutant stand-in compares no mutant with the design, and leaves out the first reset after power-up.
- The 50 ps margin for delay buffers behind gates and the ECO stage's 20 ps are each read from one layout.
- The change route routes a net that gained a pin whole, so the clock leaf of the new flop moves by up to 1.8 ps.
- The shift bench stops at the first failed assertion, and in RTL `scan_in` reaches no flop, as the chains are
  stitched in the flow.

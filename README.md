# Levanzo-TKF

Levanzo-TKF is the near-memory top-k filter engine of a CXL Type 3 memory expander. It scores a stream of INT8
vectors against one query and keeps the best candidates of each scan in four min-heaps for re-ranking by the
host. It is written in SystemVerilog and taken to a flat hard macro in ASAP7 at 1.0625 GHz (941 ps), with 16
lanes, about 50,000 cells and five SRAM macros.

![Placed layout of levanzo_tkf](runs/layout.png)

The block is not signed off. The RTL passes its bench, coverage and mutant checks, and the placed design meets
941 ps at SS in every mode (run r05). The clock tree, routing, GDS and the whole sign-off run are still open.
The specification is `doc/plan.rst`, the ports and registers are in `doc/interface.rst`, the rules for the chip
in `doc/integration.rst`, and the review findings in `doc/design_review.rst`. Runs are listed in `runs/runs.rst`.

## Targets

Figures come from commit 14ec9a0 (RTL) unless the run column says otherwise. Placement figures use ideal clocks
and estimated wires, and rest on the typical-only SRAM models, so they are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock, setup | 941 ps at SS, 0.63 V, 100 C, 5% OCV, 28 ps uncertainty | +13.9 ps worst, func and capture, placed | r05 |
| core clock, hold | met at FF, 8 ps uncertainty | -9.4 ps before the clock tree | r05 |
| ring clock | 5.0 ns, asynchronous to the core clock | met, placed | r05 |
| scan shift | 10 ns on both clocks | +169.7 ps setup, +14.2 ps hold, placed | r05 |
| stream port | 612 ps outside, in and out | met, placed (clock-gate enables +135.7 ps) | r05 |
| command port | 423 ps outside | +80.5 ps, placed | r05 |
| result port | 376 ps outside | +52.0 ps, placed | r05 |
| ring ports | 2.0 ns outside | met, placed | r05 |
| stream efficiency, 128 dimensions | at least 0.99 | 1.00 (4,800 beats in 9,599 cycles at 16 lanes) | bench run workload |
| last beat to filter decision | at most 8 cycles | 7 cycles, RTL assertion held | every bench run |
| bank insert | at most 28 cycles | at most 14 cycles take to take, assertion held | every bench run |
| cells | at most 96,000 (48,000 planned) | 50,596 synthesized, 49,774 placed | r05 |
| outline | 1.6:1 at 54% starting utilization | 201.744 x 126.090 um core, 56.6% at the floorplan (open) | r05 |
| pin edges | stream at the bottom, command, ring and result at the top | met | floorplan check in CI |
| layers | signals on M2 to M7, power on M8 and M9 | M2 to M7 set, grid to M9 | floorplan check in CI |
| SLVT share | at most 25% of cells | 0.01% (3 of 49,774 cells) after placement | r05 |
| static IR drop | at most 2% per rail | not yet run | |
| idle power | at most 15% of full-rate standard-cell power | not yet run on the final netlist | |
| one beat in four | at most 40% of full-rate standard-cell power | not yet run on the final netlist | |

## Closed and open

Closed: the specification and review table, the reference model, the full RTL at 16 lanes, the self-checking
bench (twelve runs, coverage over 90% of lines and branches, mutants at 26 of 30 and 17 of 20), constraints for
the three modes, the flow through placement with scan chains, and placed timing at SS.

Open: the starting utilization (listed in `signoff/pending`), the clock tree and routing (run r04 reached global
routing with no overflow on the earlier RTL), GDS, hand-off views, IR drop, the three power ratios on the final
netlist, and the whole sign-off run. Seven mutants survive. Four in the heap bank change no value at any port in
any bench run, two in the candidate queue need more than eleven queued candidates, which 16 lanes never produce,
and one opens a counter's clock gate without changing its value.

## Tools

The project needs the installed `signoff` command, which is its sign-off. The flow also needs OpenROAD with ORFS
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout, with the ASAP7 platform of ORFS.

## Test and rebuild

`make ci` is the test command, and `.ci/run` calls it. It runs `signoff` on the lock, design, bench, coverage and
mutants, the flow through placement with its checks (every endpoint constrained, every constraint matched, legal
macros, connected supplies), `signoff --early` on the placed database and the floorplan check with its fault.

`make signoff` rebuilds the block from a clean checkout and runs the whole sign-off. `make checks` runs the
project's own measurements (scan shift, four-state reset simulation, utilization, SLVT share, power ratios, clock
latency and skew).

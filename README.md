# Levanzo-TKF

Levanzo-TKF is the near-memory top-k filter engine of a CXL Type 3 memory expander, which scores a stream of INT8
vectors against one query and keeps the best candidates of each scan in four min-heaps for re-ranking by the host.
It is written in SystemVerilog and taken to a flat hard macro in ASAP7 at 1.0625 GHz, with about 48,000 cells and
five SRAM macros.

![Layout of levanzo_tkf](runs/layout.png)

The block is not signed off yet. The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, the rules for the chip in `doc/integration.rst`, and the review findings in
`doc/design_review.rst`.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock | 941 ps at SS, 0.63 V, 100 C, 5% OCV, hold also at FF | not yet run | sign-off timing |
| ring clock | 5.0 ns, asynchronous to the core clock | not yet run | sign-off timing |
| scan shift | 10 ns on both clocks | not yet run | sign-off timing, mode shift |
| uncertainty | setup 28 ps on `clk`, 150 ps on `clk_ring`, hold 8 ps | not yet run | sign-off timing |
| stream port | 612 ps outside, in and out | not yet run | sign-off timing |
| command port | 423 ps outside | not yet run | sign-off timing |
| result port | 376 ps outside | not yet run | sign-off timing |
| ring ports | 2.0 ns outside | not yet run | sign-off timing |
| stream efficiency, 128 dimensions | at least 0.99 | not yet run | bench run workload |
| last beat to filter decision | at most 8 cycles | not yet run | RTL assertion, every bench run |
| bank insert | at most 28 cycles | not yet run | RTL assertion, every bench run |
| cells | at most 96,000 (about 48,000 planned) | not yet run | sign-off |
| outline | 1.6:1 at 54% starting utilization | not yet run | floorplan check |
| pin edges | stream at the bottom, command, ring and result at the top | not yet run | floorplan check |
| layers | signals on M2 to M7, power on M8 and M9, supply pins on M9 | not yet run | sign-off routing, floorplan check |
| SLVT share | at most 25% of cells | not yet run | `make signoff` |
| static IR drop | at most 2% per rail | not yet run | sign-off IR |
| idle power | at most 15% of full-rate standard-cell power | not yet run | bench runs idle and workload |
| one beat in four | at most 40% of full-rate standard-cell power | not yet run | bench runs quarter and workload |

## Tools

The flow needs the installed `signoff` command, OpenROAD with ORFS, Yosys with `read_slang`, Verilator, Icarus
Verilog and KLayout.

## Test and rebuild

`make ci` runs the checks of every landing, the same steps as `.ci/run`. These are the lock, design and bench
checks of `signoff`, the flow through global placement, the early sign-off check on the placed database and the
floorplan check.

`make signoff` rebuilds the block from a clean checkout to GDS and the hand-off views and runs the full sign-off.
It takes hours.

# Levanzo-TKF

Levanzo-TKF is the near-memory top-k filter engine of a CXL Type 3 memory expander. It scores a stream of INT8
vectors against one query and keeps the best candidates of each scan in four min-heaps for re-ranking by the
host. It is written in SystemVerilog and taken to a flat hard macro in ASAP7 at 1.0625 GHz (941 ps), with 32
lanes, about 60,000 cells and five SRAM macros.

![Routed layout of levanzo_tkf](runs/layout.png)

The block is not signed off. Run r13 is the latest: `make signoff` from a clean checkout of commit 6cd33c3 at 8
threads, uninterrupted, in 182 minutes (`runs/r13_hold_pass.rst`). Its sign-off passes setup and hold in every
mode and corner (+1.4 ps setup at SS, +11.2 ps hold at FF), clock-pin slew, signal slew and capacitance, drop,
DRC, LVS, routing, power, the bench on the final netlist and the equivalence, and misses the port-register bound
in capture mode on 24 control registers of bank 1 (63.0 ps at FF against 47.05). Three items are open in
`signoff/pending`: that miss, the mutant draw, whose five survivors cannot change a port, and the Liberty
models' late clock-to-output at the result port. With those rows and the views of run r13 committed (623223d),
the whole sign-off of the same layout reads SIGNOFF OPEN: 27 passed, open: mutants, clocks. `make checks` passes
except the views comparison at SS. Later commits change no flow, constraint, RTL or test file against 6cd33c3, so
`make signoff` at the final commit rebuilds this layout.

The specification is `doc/plan.rst`, the ports and registers are in `doc/interface.rst`, the rules for the chip
in `doc/integration.rst`, and the review findings in `doc/design_review.rst`. Runs are listed in `runs/runs.rst`.

## RTL freeze

The RTL is frozen at commit 5b365d1 (files under `rtl/`), which holds the 32 lanes of commit 56549e0 and the LVT
clock gates that run r10 called for. From here an RTL change needs a reason from a report, a review or a failing test.
The outline follows from the specification's 54% starting utilization and 1.6:1 ratio (`flow/outline.tcl`,
runs r09 to r13):

| Item | Value |
|---|---|
| core | 215.136 x 134.460 um, 28,927 um2 |
| die | 219.456 x 138.780 um, die_area_um2 = 30,456 |
| starting utilization | 54.03% by the outline, 53.89% measured on the floorplan after the scan swap and the taps |
| final utilization | 57.25% (cells, taps and macros over the core, run r13) |

The locked limits do not yet carry this outline as a goal on `die_area_um2`.

## Targets

Figures come from run r13 unless the run column says otherwise. Timing is signoff's, on extracted wires. The
SRAM views are typical only, so paths and power that touch the macros are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock, setup | 941 ps at SS, 5% OCV, 28 ps uncertainty | +1.4 ps (func and capture, bank 1's SRAM read to its address), +139.6 ps (shift) | r13 |
| core clock, hold | met at FF, 8 ps uncertainty | +11.2 ps at FF, +16.7 ps at TT, every mode | r13 |
| ring clock | 5.0 ns, asynchronous to the core clock | met | r13 |
| clock-pin slew | at most 60 ps at TT | 27.7 ps | r13 |
| port registers | within 5% of the period (47.05 ps) of the mean | 63.0 ps in capture at FF (open), 33.0 ps in func | r13 |
| clock tree | | latency 355.6 ps at SS, skew 103.0 ps | r13 |
| signal slew, capacitance | Liberty's limits | no pin over | r13 |
| stream efficiency, 128 dimensions | at least 0.99 | 1.00 (4,800 beats in 4,800 cycles at 32 lanes) | r13 bench |
| last beat to filter decision | at most 8 cycles | 6 cycles, RTL assertion held | every bench run |
| cells | at most 96,000 (48,000 planned) | 59,605 synthesized, 55,483 logic cells, 67,433 in the final layout | r13 |
| SLVT share | at most 25% of cells | 0.98% | r13 |
| static IR drop | at most 2% per rail | 0.44% (3.06 mV) on VDD, 0.37% on VSS | r13 |
| DRC and routing | clean | 0 router and 0 DRC violations, LVS passed | r13 |
| power at full rate | | 35.9 mW, of which 23.2 mW SRAM estimate | r13 |
| idle power | at most 15% of full-rate standard-cell power | 9.6% (1.79 of 18.63 mW, typical corner) | r13 |
| one beat in four | at most 40% of full-rate standard-cell power | 32.9% (6.13 of 18.63 mW) | r13 |
| coverage | 90% of lines and branches | 100% of lines, 99.5% of branches | r13 |
| mutants | 85% of all, 70% of control | 83.3% (open), 85.0% | r13 |

Power by unit for the three runs is in `runs/power_by_unit_workload.txt`, `runs/power_by_unit_quarter.txt` and
`runs/power_by_unit_idle.txt`.

## Open items

- Port registers in capture mode: 24 control registers of bank 1 (`move_1_q`, `live_q`, `emit_q`, `node_clear_q`,
  `flops_done_q`), which the reset bypass makes port registers in that mode, are clocked up to 63.0 ps after the
  mean at FF (run r13). The tree stage read them 31 to 39 ps early on its global route and put two delay buffers
  ahead of them, but that route read the mean latency 51 ps above the routed one. Removing those delays on the
  routed database was tried in the hold-buffer ECO stage (commit d50dc41, reverted), and its incremental detailed
  route did not converge (below).
- Mutants: 25 of the 30 drawn mutants are caught (83.3%), again with signoff 1.6d. None of the five survivors can
  change a port from a reachable state (the reasons are in `signoff/pending`), and the check counts them because
  its equivalence proof runs out of time.
- The Liberty models leave out the wire from the output buffers to the pins. The buffers now stand next to their
  pins, except where the result pins lie over bank 0's SRAM, so the late clock-to-output at `res_data` is just over
  5 ps early against flat timing at SS and within it at FF. The top must time the result port and every hold path
  from an output flat (`doc/integration.rst`).
- The incremental detailed route of the ECO stages reports about 1,300 spacing violations in M1 and M2 and does
  not bring them down (runs r12 and r13). One pass over the unchanged routed database reports 1,523 of the same
  kind without changing a wire, where sign-off's DRC and routing checks find none, so the router's own count
  cannot judge an ECO here. Fixes that change wires go into the flow ahead of routing until an ECO route is
  judged by sign-off's checks instead.
- The locked limits do not yet carry the outline as a goal on `die_area_um2` (30,456 um2).

## Tools

The project needs the installed `signoff` command, which is its sign-off. The flow also needs OpenROAD with ORFS
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout, with the ASAP7 platform of ORFS.

## Test and rebuild

`make ci` is the test command, and `.ci/run` calls it. It runs `signoff` on the lock, design, bench, coverage and
mutants, the flow through placement with its checks (every endpoint constrained, every constraint matched, legal
macros, connected supplies), `signoff --early` on the placed database and the floorplan check with its fault.

`make signoff` rebuilds the block from a clean checkout to GDS, writes the hand-off views, runs the whole
sign-off with `--record`, which writes `runs/signoff.csv`, and then `make checks`. A stage is redone when the
content of its inputs changes. Placement moves the output buffers next to their pins (`flow/port_buffers.tcl`).
The tree stage ends with a global route on which the port registers are brought to the mean clock arrival
(`flow/port_clock.tcl`). The global-route stage repairs hold a second time with the large hold buffers barred
(`flow/grt_hold.tcl`), for inputs whose setup room the flow's hold buffer does not fit. After routing, the ECO
stage swaps the clock buffers of port registers still more than 44 ps out, then threshold voltages for hold, slew
and setup, and a second ECO stage adds hold buffers where the swaps leave an endpoint under its margin and routes
them incrementally (in run r12 that route did not converge, and the stage is meant to find nothing). `make checks`
runs the project's own measurements: scan shift through every chain of the final netlist, the
four-state reset simulation of the RTL, the synthesized and the final netlists, utilization at the start and the
end, SLVT share, the three power ratios with the power of each unit on the final netlist with its parasitics,
clock latency and skew at each corner and mode, and the comparison of the Liberty models with flat timing.
`make checks-faults` shows each of them failing on a bad input. The SDC sets no clock-path slew limit, so no own
check covers it, and signoff's clock-pin slew check stands. `make views` writes the hand-off views (GDS, LEF,
netlist, SPEF at each corner, Liberty at SS and FF, an SDC for each mode) into `build/views`, and
`make ir-place` estimates the static drop on the placed design.

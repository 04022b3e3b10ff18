# Levanzo-TKF

Levanzo-TKF is the near-memory top-k filter engine of a CXL Type 3 memory expander. It scores a stream of INT8
vectors against one query and keeps the best candidates of each scan in four min-heaps for re-ranking by the
host. It is written in SystemVerilog and taken to a flat hard macro in ASAP7 at 1.0625 GHz (941 ps), with 32
lanes, about 60,000 cells and five SRAM macros.

![Routed layout of levanzo_tkf](runs/layout.png)

The block is not signed off: its one open item is the mutant draw, which `signoff/pending` lists with the
reasons why none of the five survivors can change a port. Run r16 is the latest (`runs/r16_clean_signoff.rst`):
one `make signoff` at 8 threads from a clean checkout of commit 378c411 with an empty build, uninterrupted, in
3 hours 1 minute. It reads SIGNOFF OPEN: 27 passed, open: mutants (the `record` check writes `runs/signoff.csv`
in that run and compares nothing). Setup and hold are met in every mode and corner (+7.3 ps setup at SS, +5.8 ps
hold at FF), and so are the port-register bound (43.5 ps against 47.05), clock-pin slew, signal slew and
capacitance, drop, DRC, LVS, routing, power, the bench on the final netlist and the equivalence; `make checks`
passes in the same run, the three power ratios and the views comparison at SS and FF included. Its final DEF and
netlist are byte-identical to those of run r14 (`runs/r14_port_clock_hops.rst`), which built the same layout from
a clean run continued at two later commits, and `runs/signoff.csv` came out identical. Later commits change only
the records, this README and the reason text of the pending row.

The specification is `doc/plan.rst`, the ports and registers are in `doc/interface.rst`, the rules for the chip
in `doc/integration.rst`, and the review findings in `doc/design_review.rst`. Runs are listed in `runs/runs.rst`.

## RTL freeze

The RTL is frozen at commit 5b365d1 (files under `rtl/`), which holds the 32 lanes of commit 56549e0 and the LVT
clock gates that run r10 called for. From here an RTL change needs a reason from a report, a review or a failing test.
The outline follows from the specification's 54% starting utilization and 1.6:1 ratio (`flow/outline.tcl`,
runs r09 to r16):

| Item | Value |
|---|---|
| core | 215.136 x 134.460 um, 28,927 um2 |
| die | 219.456 x 138.780 um, die_area_um2 = 30,456 |
| starting utilization | 54.03% by the outline, 53.89% measured on the floorplan after the scan swap and the taps |
| final utilization | 57.02% (cells, taps and macros over the core, runs r14 and r16) |

The locked limits do not yet carry this outline as a goal on `die_area_um2`.

## Targets

Figures come from run r16 at commit 378c411 (the same layout and figures as run r14 at 0612281) unless the run
column says otherwise. Timing is signoff's, on
extracted wires. The SRAM views are typical only, so paths and power that touch the macros are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock, setup | 941 ps at SS, 5% OCV, 28 ps uncertainty | +7.3 ps (func and capture, bank 1's heap root to the filter's push), +133.3 ps (shift) | r16 |
| core clock, hold | met at FF, 8 ps uncertainty | +5.8 ps at FF, +14.3 ps at TT, +18.9 ps at SS, every mode | r16 |
| ring clock | 5.0 ns, asynchronous to the core clock | met | r16 |
| clock-pin slew | at most 60 ps at TT | 24.4 ps | r16 |
| port registers | within 5% of the period (47.05 ps) of the mean | 43.5 ps in capture at SS, 33.4 ps in func | r16 |
| clock tree | | latency 357.4 ps at SS, skew 96.6 ps | r16 |
| signal slew, capacitance | Liberty's limits | no pin over | r16 |
| stream efficiency, 128 dimensions | at least 0.99 | 1.00 (4,800 beats in 4,800 cycles at 32 lanes) | r16 bench |
| last beat to filter decision | at most 8 cycles | 6 cycles, RTL assertion held | every bench run |
| cells | at most 96,000 (48,000 planned) | 59,600 synthesized, 55,483 logic cells, 66,738 in the final layout | r16 |
| SLVT share | at most 25% of cells | 0.86% | r16 |
| static IR drop | at most 2% per rail | 0.47% (3.30 mV) on VDD, 0.38% on VSS | r16 |
| DRC and routing | clean | 0 router and 0 DRC violations, LVS passed | r16 |
| power at full rate | | 35.8 mW, of which 23.2 mW SRAM estimate | r16 |
| idle power | at most 15% of full-rate standard-cell power | 9.7% (1.80 of 18.56 mW, typical corner) | r16 |
| one beat in four | at most 40% of full-rate standard-cell power | 32.9% (6.11 of 18.56 mW) | r16 |
| coverage | 90% of lines and branches | 100% of lines, 99.5% of branches | r16 |
| mutants | 85% of all, 70% of control | 83.3% (open), 85.0% | r16 |

Power by unit for the three runs is in `runs/power_by_unit_workload.txt`, `runs/power_by_unit_quarter.txt` and
`runs/power_by_unit_idle.txt`.

## Open items

- Mutants: 25 of the 30 drawn mutants are caught (83.3%), the same draw and survivors in four runs with signoff
  1.6d. None of the five survivors can change a port from a reachable state (the reasons are in
  `signoff/pending`), and the check counts them because its equivalence proof cannot decide them on the whole
  design: it stops at its bound of 8 time frames for three of them, and for the other two it starts from zeros
  with every input, the reset included, left free and the instances cut out.
- The last setup miss of run r14 (-1.5 ps at SS, `vec_valid` to the stream's count gate) is closed by a stage of
  three named clock-cell swaps (`flow/eco_gate_clocks.tcl`), which fails if the layout that the flow builds does
  not hold those cells; the clean run r16 built them again and the stage applied. The cause is in the tree stage: a move that advances a tree buffer for late port
  registers also advances the clock gates behind it, and the stage does not yet check their enables' setup.
- The incremental detailed route of the ECO stages cannot be judged by the router's own count on this layout:
  one pass over an unchanged routed database reports 1,523 M1 and M2 spacing violations that sign-off's DRC and
  routing checks do not find (run r13). The hold stage after the swaps therefore inserts no buffer: an endpoint
  under 0 ps of hold in the flow's view stops the run with its name and slacks, and fixes that change wires go
  into the flow ahead of routing.
- The port-register bound is met with 3.5 ps to spare in capture mode at SS; the tree stage's global routes read
  far loads of long clock nets early (`make clock-probe`, `runs/clock_probe_r13.txt`), and the long level-2 nets
  themselves are not split.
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
and setup; a second ECO stage (`flow/eco_buffers.tcl`) stops the run, naming each endpoint and its slacks, where
the swaps leave hold under 0 ps in the flow's view, since the hold buffers' incremental route did not converge in
run r12 and was stopped in run r14; a third swaps the named clock cells of `flow/eco_gate_clocks.tcl`. `make clock-probe` compares the tree
stage's global-route clock latencies with the extracted ones. `make checks`
runs the project's own measurements: scan shift through every chain of the final netlist, the
four-state reset simulation of the RTL, the synthesized and the final netlists, utilization at the start and the
end, SLVT share, the three power ratios with the power of each unit on the final netlist with its parasitics,
clock latency and skew at each corner and mode, and the comparison of the Liberty models with flat timing.
`make checks-faults` shows each of them failing on a bad input. The SDC sets no clock-path slew limit, so no own
check covers it, and signoff's clock-pin slew check stands. `make views` writes the hand-off views (GDS, LEF,
netlist, SPEF at each corner, a setup and a hold Liberty model at SS and FF, an SDC for each mode) into
`build/views`, and
`make ir-place` estimates the static drop on the placed design.

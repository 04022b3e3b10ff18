# Levanzo-TKF

Levanzo-TKF is the near-memory top-k filter engine of a CXL Type 3 memory expander. It scores a stream of INT8
vectors against one query and keeps the best candidates of each scan in four min-heaps for re-ranking by the
host. It is written in SystemVerilog and taken to a flat hard macro in ASAP7 at 1.0625 GHz (941 ps), with 32
lanes, about 60,000 cells and five SRAM macros.

![Routed layout of levanzo_tkf](runs/layout.png)

The block is not signed off. Run r12 is the latest: `make signoff` from a clean checkout of commit 6b1154d at 8
threads through detailed routing, then moved to commit 8d09759, which changes only the ECO stage's inputs, and
continued from the ECO stage with the hold-buffer stage passed through (`runs/r12_port_clock.rst`). Its sign-off
passes setup in every mode and corner, the port-register bound (43.0 ps worst against 47.05; 75.8 ps in run r11),
clock-pin slew, signal slew and capacitance, drop, DRC, LVS, routing, power, the bench on the final netlist and
the equivalence, and misses hold at FF by 7.2 ps on 30 stream inputs of one landing group. Three items are open in
`signoff/pending`: that hold miss, the mutant draw, whose five survivors cannot change a port, and the Liberty
models' late clock-to-output at the result port. With those rows and the views of run r12 committed, the whole
sign-off of the same layout at commit 0654a03 reads SIGNOFF OPEN: 27 passed, open: mutants, slack.

The specification is `doc/plan.rst`, the ports and registers are in `doc/interface.rst`, the rules for the chip
in `doc/integration.rst`, and the review findings in `doc/design_review.rst`. Runs are listed in `runs/runs.rst`.

## RTL freeze

The RTL is frozen at commit 5b365d1 (files under `rtl/`), which holds the 32 lanes of commit 56549e0 and the LVT
clock gates that run r10 called for. From here an RTL change needs a reason from a report, a review or a failing test.
The outline follows from the specification's 54% starting utilization and 1.6:1 ratio (`flow/outline.tcl`,
runs r09 to r12):

| Item | Value |
|---|---|
| core | 215.136 x 134.460 um, 28,927 um2 |
| die | 219.456 x 138.780 um, die_area_um2 = 30,456 |
| starting utilization | 54.03% by the outline, 53.89% measured on the floorplan after the scan swap and the taps |
| final utilization | 57.16% (cells, taps and macros over the core, run r12) |

The locked limits do not yet carry this outline as a goal on `die_area_um2`.

## Targets

Figures come from run r12 unless the run column says otherwise. Timing is signoff's, on extracted wires. The
SRAM views are typical only, so paths and power that touch the macros are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock, setup | 941 ps at SS, 5% OCV, 28 ps uncertainty | +7.8 ps (func and capture), +179.1 ps (shift) | r12 |
| core clock, hold | met at FF, 8 ps uncertainty | -7.2 ps at FF on 30 stream inputs (open), +4.0 ps at TT | r12 |
| ring clock | 5.0 ns, asynchronous to the core clock | met | r12 |
| clock-pin slew | at most 60 ps at TT | 27.7 ps | r12 |
| port registers | within 5% of the period (47.05 ps) of the mean | 43.0 ps (capture, FF); 32.4 ps in func at SS | r12 |
| clock tree | | latency 356.4 ps at SS, skew 133.5 ps | r12 |
| signal slew, capacitance | Liberty's limits | no pin over | r12 |
| stream efficiency, 128 dimensions | at least 0.99 | 1.00 (4,800 beats in 4,800 cycles at 32 lanes) | r12 bench |
| last beat to filter decision | at most 8 cycles | 6 cycles, RTL assertion held | every bench run |
| cells | at most 96,000 (48,000 planned) | 59,600 synthesized, 55,483 logic cells, 67,115 placed | r12 |
| SLVT share | at most 25% of cells | 0.84% | r12 |
| static IR drop | at most 2% per rail | 0.44% (3.05 mV) on VDD, 0.37% on VSS | r12 |
| DRC and routing | clean | 0 router and 0 DRC violations, LVS passed | r12 |
| power at full rate | | 35.7 mW, of which 23.2 mW SRAM estimate | r12 |
| idle power | at most 15% of full-rate standard-cell power | 9.3% (1.72 of 18.47 mW, typical corner) | r12 |
| one beat in four | at most 40% of full-rate standard-cell power | 32.7% (6.04 of 18.47 mW) | r12 |
| coverage | 90% of lines and branches | 100% of lines, 99.5% of branches | r12 |
| mutants | 85% of all, 70% of control | 83.3% (open), 85.0% | r12 |

Power by unit for the three runs is in `runs/power_by_unit_workload.txt`, `runs/power_by_unit_quarter.txt` and
`runs/power_by_unit_idle.txt`.

## Open items

- Hold at FF misses by 7.2 ps on 30 endpoints, all stream inputs to landing group 2 of `u_vec_in` (run r12). The
  hold-buffer ECO stage (`flow/eco_buffers.tcl`) placed buffers at the 37 endpoints under 3 ps, but its detailed
  routing worked over the whole layout and stood at 1,298 violations after 37 minutes, so it was stopped and the
  final layout has the threshold swaps alone. The next run needs those buffers at the global-route stage, or an
  ECO route limited to their nets.
- Mutants: 25 of the 30 drawn mutants are caught (83.3%), again with signoff 1.6d. None of the five survivors can
  change a port from a reachable state (the reasons are in `signoff/pending`), and the check counts them because
  its equivalence proof runs out of time.
- The Liberty models leave out the wire from the result registers to the pins, so their late clock-to-output at
  `res_data` is early against flat timing, and they carry only the late arc of each output. The top must time the
  result port and every hold path from an output flat (`doc/integration.rst`).
- Port registers now pass (run r12), by the alignment on global routes at the end of the tree stage
  (`flow/port_clock.tcl`). Moving a clock gate up one net loads the trunk: the clock pin of bank 1's `k` gate had
  220 ps of slew at SS on the global routes, inside the Liberty limit of 320 ps, and the enable of the stream's
  count gate is now the worst setup path (+7.8 ps), since its clock pin moved 40 ps earlier. The alignment's
  early side missed five one-register clones of bank 1 on the global routes (-52.8 ps); on the routed wires they
  were inside the bound.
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

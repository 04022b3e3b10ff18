# Levanzo-TKF

Levanzo-TKF is the near-memory top-k filter engine of a CXL Type 3 memory expander. It scores a stream of INT8
vectors against one query and keeps the best candidates of each scan in four min-heaps for re-ranking by the
host. It is written in SystemVerilog and taken to a flat hard macro in ASAP7 at 1.0625 GHz (941 ps), with 32
lanes, about 60,000 cells and five SRAM macros.

![Routed layout of levanzo_tkf](runs/layout.png)

The block is not signed off. `make signoff` ran from a clean checkout of commit 5b365d1 to GDS, the views, the
whole sign-off and the own checks without interruption (run r11, 194 minutes at 8 threads). Sign-off passes 24
checks, among them setup and hold in every mode and corner, clock-pin slew, signal slew, drop, DRC, LVS, routing,
power and the bench on the final netlist, and the own checks meet both power limits. Three items are open in
`signoff/pending`: the skew of the result unit's port registers, the mutant draw, whose five survivors cannot change
a port, and the Liberty models' late clock-to-output at the result port. With those rows and the committed views,
the whole sign-off of the same layout at commit 3f67c83 reads SIGNOFF OPEN: 27 passed, open: mutants, clocks.

Run r12 changes the clock tree's handling of the port registers, which are now judged on global routes at the
end of the tree stage, adds clock-buffer swaps for them to the ECO stage and lightens the M5 straps to every 2.7 um
(commits 6b1154d and 8d09759). Its routed layout has no router violation after 111 minutes of detailed routing,
and on its extracted wires every port register of every mode lies within 44 ps of the mean at SS and FF (func:
-21.1 to +32.4 ps at SS). Its figures up to the hold-buffer ECO are in `runs/r12_port_clock.rst`; its sign-off is not part
of this commit, and the figures below and the views in `views/` are still those of run r11.

The specification is `doc/plan.rst`, the ports and registers are in `doc/interface.rst`, the rules for the chip
in `doc/integration.rst`, and the review findings in `doc/design_review.rst`. Runs are listed in `runs/runs.rst`.

## RTL freeze

The RTL is frozen at commit 5b365d1 (files under `rtl/`), which holds the 32 lanes of commit 56549e0 and the LVT
clock gates that run r10 called for. From here an RTL change needs a reason from a report, a review or a failing test.
The outline follows from the specification's 54% starting utilization and 1.6:1 ratio (`flow/outline.tcl`,
runs r09 to r11):

| Item | Value |
|---|---|
| core | 215.136 x 134.460 um, 28,927 um2 |
| die | 219.456 x 138.780 um, die_area_um2 = 30,456 |
| starting utilization | 54.03% by the outline, 53.89% measured on the floorplan after the scan swap and the taps |
| final utilization | 57.09% (cells, taps and macros over the core) |

The locked limits do not yet carry this outline as a goal on `die_area_um2`.

## Targets

Figures come from run r11 (`make signoff` on a clean checkout of commit 5b365d1) unless the run column says
otherwise. Timing is signoff's, on extracted wires. The SRAM views are typical only, so paths and power that touch
the macros are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock, setup | 941 ps at SS, 5% OCV, 28 ps uncertainty | +7.4 ps (func and capture), +108.2 ps (shift) | r11 |
| core clock, hold | met at FF, 8 ps uncertainty | +0.7 ps in every mode | r11 |
| ring clock | 5.0 ns, asynchronous to the core clock | met | r11 |
| clock-pin slew | at most 60 ps at TT | 26.5 ps | r11 |
| port registers | within 5% of the period (47.05 ps) of the mean | 75.8 ps (open) | r11 |
| clock tree | | latency 350.1 ps at SS, 258.2 at TT, 208.2 at FF; skew 160.5 ps | r11 |
| signal slew, capacitance | Liberty's limits | no pin over | r11 |
| stream efficiency, 128 dimensions | at least 0.99 | 1.00 (4,800 beats in 4,800 cycles at 32 lanes) | r11 bench |
| last beat to filter decision | at most 8 cycles | 6 cycles, RTL assertion held | every bench run |
| cells | at most 96,000 (48,000 planned) | 59,600 synthesized, 55,483 logic cells, 66,872 placed | r11 |
| SLVT share | at most 25% of cells | 1.02% | r11 |
| static IR drop | at most 2% per rail | 0.40% (2.8 mV) on VDD, 0.26% on VSS | r11 |
| DRC and routing | clean | 0 router and 0 DRC violations, LVS passed | r11 |
| power at full rate | | 35.7 mW, of which 23.2 mW SRAM estimate | r11 |
| idle power | at most 15% of full-rate standard-cell power | 9.1% (1.69 of 18.50 mW, typical corner) | r11 |
| one beat in four | at most 40% of full-rate standard-cell power | 32.5% (6.01 of 18.50 mW) | r11 |
| coverage | 90% of lines and branches | 100% of lines, 99.5% of branches | r11 |
| mutants | 85% of all, 70% of control | 83.3% (open), 85.0% | r11 |

Power by unit for the three runs is in `runs/power_by_unit_workload.txt`, `runs/power_by_unit_quarter.txt` and
`runs/power_by_unit_idle.txt`.

## Open items

- Port registers: in run r11 the result unit's `drain_start` and `state_q` registers were clocked up to 75.8 ps
  after the mean at SS in capture (50.5 ps in func), against 47.05 ps, because the placement estimate that the
  tree was aligned on reads long clock nets short. From run r12 they are aligned on global routes at the end of
  the tree stage (`flow/port_clock.tcl`), and the ECO stage swaps their clock buffers where they are still more
  than 44 ps out. Run r12's routed wires read -21.1 to +32.4 ps at SS in the flow's view; its sign-off has not
  been run at this commit.
- Mutants: 25 of the 30 drawn mutants are caught (83.3%). None of the five survivors can change a port from a
  reachable state (the reasons are in `signoff/pending`), and the check counts them because its equivalence proof
  runs out of time.
- The Liberty models leave out the wire from the result registers to the pins, so their late clock-to-output at
  `res_data` is 11.8 ps early at SS, and they carry only the late arc of each output. The top must time the result
  port and every hold path from an output flat (`doc/integration.rst`).
- The hold margin at FF is 0.7 ps, at the stream inputs.
- The hold-buffer ECO stage (`flow/eco_buffers.tcl`) first ran on a 32-lane layout in run r12: after the swaps,
  hold read -9.4 ps at FF in the flow's view, and the stage placed buffers at the 37 endpoints under 3 ps. Its
  detailed routing works over the whole layout (18 minutes for the first pass); it has not been seen to finish at
  this commit.
- Moving a clock gate up one net (run r12) loads the trunk net: the clock pin of bank 1's `k` gate had 220 ps of
  slew at SS on the global routes, inside the Liberty limit of 320 ps, and the count gate's enable lost 40 ps of
  setup, which the ECO's swaps recovered (+8.0 ps worst setup after them).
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
content of its inputs changes. After routing, the ECO stage swaps threshold voltages for hold, slew and setup, and
a second ECO stage adds hold buffers where the swaps leave an endpoint under its margin and routes only their
nets. `make checks` runs the project's own measurements: scan shift through every chain of the final netlist, the
four-state reset simulation of the RTL, the synthesized and the final netlists, utilization at the start and the
end, SLVT share, the three power ratios with the power of each unit on the final netlist with its parasitics,
clock latency and skew at each corner and mode, and the comparison of the Liberty models with flat timing.
`make checks-faults` shows each of them failing on a bad input. The SDC sets no clock-path slew limit, so no own
check covers it, and signoff's clock-pin slew check stands. `make views` writes the hand-off views (GDS, LEF,
netlist, SPEF at each corner, Liberty at SS and FF, an SDC for each mode) into `build/views`, and
`make ir-place` estimates the static drop on the placed design.

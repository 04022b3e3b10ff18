# Levanzo-TKF

Levanzo-TKF is the near-memory top-k filter engine of a CXL Type 3 memory expander. It scores a stream of INT8
vectors against one query and keeps the best candidates of each scan in four min-heaps for re-ranking by the
host. It is written in SystemVerilog and taken to a flat hard macro in ASAP7 at 1.0625 GHz (941 ps), with 16
lanes, about 47,000 logic cells and five SRAM macros.

![Routed layout of levanzo_tkf](runs/layout.png)

The block is not signed off. `make signoff` has run from a clean checkout through GDS and the whole sign-off
(runs r07 and r08), and the whole sign-off of the final layout reads SIGNOFF OPEN: 26 checks pass, among them
timing, hold, drop, DRC, LVS, routing, the bench on the final netlist, coverage and mutants, in every mode and
corner. Two are open and listed in `signoff/pending`: signal slew on 18 pins at SS (5 at TT, 40 at FF) and
clock-pin slew on 74 registers at TT, both on long wires near the heap banks. The
specification is `doc/plan.rst`, the ports and registers are in `doc/interface.rst`, the rules for the chip in
`doc/integration.rst`, and the review findings in `doc/design_review.rst`. Runs are listed in `runs/runs.rst`.

## RTL freeze

The RTL is frozen at commit 14ec9a0 (files under `rtl/`). From here an RTL change needs a reason from a report, a
review or a failing test. The outline is fixed by the specification's 54% starting utilization and 1.6:1 ratio
(`flow/outline.tcl`, run r08):

| Item | Value |
|---|---|
| core | 206.928 x 129.330 um, 26,762 um2 |
| die | 211.248 x 133.650 um, die_area_um2 = 28,233 |
| starting utilization | 53.81% after the scan swap and the taps |
| final utilization | 56.15% (cells, taps and macros over the core) |

## Targets

Figures come from run r08 (`make signoff` on a clean checkout, flow of commit b789da9, RTL of 14ec9a0) unless the
run column says otherwise. Timing is signoff's, on extracted wires. The SRAM views are typical only, so paths
and power that touch the macros are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock, setup | 941 ps at SS, 5% OCV, 28 ps uncertainty | +6.5 ps (func and capture), +76.7 ps (shift) | r08 |
| core clock, hold | met at FF, 8 ps uncertainty | +2.3 ps in every mode | r08 |
| ring clock | 5.0 ns, asynchronous to the core clock | met | r08 |
| port registers | within 30 ps of the mean arrival | 24.4 ps | r08 |
| clock tree | | latency 333.7 ps at SS, 246.1 at TT, 198.2 at FF; skew 92.9 ps | r08 |
| clock-pin slew | at most 60 ps at TT | 153.4 ps, 74 of 7,685 pins over (open) | r08 |
| signal slew | Liberty's 320 ps | 328.8 ps at SS, 18 pins over; 40 at FF (open) | r08 |
| stream efficiency, 128 dimensions | at least 0.99 | 1.00 (4,800 beats in 9,599 cycles at 16 lanes) | r08 bench |
| last beat to filter decision | at most 8 cycles | 7 cycles, RTL assertion held | every bench run |
| cells | at most 96,000 (48,000 planned) | 50,591 synthesized, 46,903 logic cells placed | r08 |
| SLVT share | at most 25% of cells | 0.87% (476 of 54,975) | r08 |
| static IR drop | at most 2% per rail | 1.89% (13.2 mV) | r08 |
| DRC and routing | clean | 0 router and 0 DRC violations | r08 |
| power at full rate | | 31.4 mW, of which 23.0 mW SRAM estimate | r08 |
| idle power | at most 15% of full-rate standard-cell power | 13.4% (1.36 of 10.19 mW, typical corner) | r08 |
| one beat in four | at most 40% of full-rate standard-cell power | 58.1% (5.92 of 10.19 mW, open) | r08 |
| coverage | 90% of lines and branches | 99.1% of lines, 98.2% of branches | r08 |

At 16 lanes the engine takes a beat at most every second cycle, so one beat in four cycles is half its full rate.
The 40% limit assumed one beat in every cycle and can't be met at 16 lanes. It is listed as open.

## Open items

- Clock-pin slew: 74 registers on 18 leaf nets of `u_bank[1]` and `u_cmd`'s scan gate, each net spanning 31 to
  40 um, see 153 ps at every corner, so the wire sets it. The next pass builds the tree with a smaller sink
  cluster and routes again.
- Signal slew: 18 pins at SS on select and scan-enable nets of the heap banks. The ECO made their drivers faster,
  which took the count from 63 to 18, and the rest needs buffers and a new route.
- The ECO can swap threshold voltages only. An incremental route after buffer insertion crashed once on a port
  net and reported 1.3 million markers at 25 GB the second time (run r08).
- One beat in four at 16 lanes, above.
- Seven mutants survive. Four in the heap bank change no value at any port in any bench run, two in the
  candidate queue need more than eleven queued candidates, which 16 lanes never produce, and one opens a
  counter's clock gate without changing its value.

## Tools

The project needs the installed `signoff` command, which is its sign-off. The flow also needs OpenROAD with ORFS
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout, with the ASAP7 platform of ORFS.

## Test and rebuild

`make ci` is the test command, and `.ci/run` calls it. It runs `signoff` on the lock, design, bench, coverage and
mutants, the flow through placement with its checks (every endpoint constrained, every constraint matched, legal
macros, connected supplies), `signoff --early` on the placed database and the floorplan check with its fault.

`make signoff` rebuilds the block from a clean checkout to GDS, runs the whole sign-off with `--record`, which
writes `runs/signoff.csv`, and then `make checks`. A stage is redone when the content of its inputs changes.
`make checks` runs the project's own measurements: scan shift through every chain of the final netlist, the
four-state reset simulation of the RTL, the synthesized and the final netlists, utilization at the start and the
end, SLVT share, the three power ratios on the final netlist with its parasitics, and clock latency and skew at
each corner and mode. `make checks-faults` shows each of them failing on a bad input. The SDC sets no
clock-path slew limit, so no own check covers it, and signoff's clock-pin slew check stands. `make views` writes
the hand-off views (GDS, LEF, netlist, SPEF, Liberty at SS and FF, an SDC for each mode) into `build/views`.

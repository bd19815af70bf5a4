# Read response generator slice (`rrg`)

The slice turns host-memory read completions into RDMA read responses for one 400G port of an 800G SmartNIC.
Completions return out of order and each leaves at once as a self-describing response with its own PSN and
remote offset. The slice keeps sent and acknowledged PSN bitmaps for 256 QPs over a 256-PSN window, applies
the requester's ACK, SACK and NAK records, reads lost packets again from the host, and sprays responses over
16 paths by credit. It is closed flat in ASAP7 for 850 MHz at SS (0.63 V, 100 C) with ten-year aging
derates, with ten SRAMs and 32 loss-recovery entries.

![Routed layout, SRAM field in the north half](doc/layout_routed.png)

`doc/layout_routed.png` and `doc/layout.png` (placement) are generated: `make routed-picture` and
`make layout-picture` draw them from the routed and placed DEF of the layout in `runs/route-32-third.rst`.

**Status: not signed off.** The whole `signoff run` on the routed layout gives SIGNOFF FAIL: 25 checks pass, drc fails on two
rules of the supply stacks, and the run has no record row yet. The figures
below come from the runs named in each row; `runs/` holds their records. The specification is
`doc/spec.rst`, the port and register behaviour `doc/interface.rst`, the integration notes
`doc/integration.rst`, the review table `doc/design_review.rst` and the protocol models' notes
`doc/models.rst`.

## Targets and results

Figures come from commit 4c79e9b (RTL) with the flow of commit 3a95768, in the sign-off run and own checks
of `runs/route-32-third.rst`, unless the row names another run.

| Target | Requirement | Result | Run |
| --- | --- | --- | --- |
| Core clock at SS, 0.63 V, 100 C, aging derates | 850 MHz (1.176 ns) | sign-off, both modes, SS, TT and FF: setup met, worst +49.9 ps (func, SS); hold met, worst +7.5 ps (FF) | runs/route-32-third.rst |
| Receive and register clocks | 900 MHz, 100 MHz | met in sign-off at every corner | runs/route-32-third.rst |
| Transition, load | 80 ps data, 50 ps clock at SS | sign-off electrical 13 of 13 | runs/route-32-third.rst |
| Throughput | 64 bytes a cycle | 64.00 (`FIGURE egress_bytes_per_cycle`, `test=workload`) | runs/bench-first-pass.rst |
| Completion to header | at most 9 cycles | 9 (`test=latency`) | runs/bench-first-pass.rst |
| Ack record to resend read | at most 8 cycles | 8 (`test=latency`) | runs/bench-first-pass.rst |
| Size | about 50,000 instances, LR_ENTRIES 32 to 96 | LR_ENTRIES 32; 56,903 synthesized cells; 84,183 placed instances after placement and 97,429 routed (92,008 cells, 5,421 taps and endcaps); listed in `signoff/pending` | runs/synth-lr-entries.rst, runs/route-32-third.rst |
| Core clock skew, insertion | 80 ps, 350 ps | 26.7 ps, 278.3 ps right after the tree; 27.2 ps, 278.6 ps after timing repair; 43.9 ps, 290.0 ps routed and extracted | runs/route-32-third.rst |
| Clock trunk on M6-M7 | at least 95% | 97.8% of 13,204 um, routed | runs/route-32-third.rst |
| SLVT share | at most 25% | 5.1% of cells, routed | runs/route-32-third.rst |
| Outline, utilization | 1.2:1, 52% | 205.20 x 164.16 um core (1.25:1, listed in `signoff/pending`), 52.1% at the floorplan | doc/spec.rst, runs/route-32-third.rst |
| Edges, layers | as planned; signals M1-M7, M8-M9 supply | floorplan check 25 of 25; full M8-M9 mesh | runs/route-32-third.rst |
| Scan | full scan, 19 chains | 19 chains (16 x 960 or 961, 2 x 577, 1 x 86) ordered by clock branch; shift simulation 19 of 19 on the routed netlist; four-state reset simulation, 0 unknown of 2,297 samples | runs/route-32-third.rst |
| Routing | clean | detailed routing 7 markers, 0 after the mend stage; sign-off lvs (shorts, opens) passed; the global route ends with one gcell edge one track over its reduced capacity (listed in `signoff/pending`) | runs/route-32-third.rst |
| Static IR drop | 2% a rail | sign-off ir: VDD 12.7 mV (1.81%), VSS 12.2 mV (1.75%) worst, with the macro powers of the limits | runs/route-32-third.rst |
| Power | workload of the testbench | 74.3 mW (sign-off figure `power_mw`), the SRAMs at the macro powers of the limits | runs/route-32-third.rst |
| Verification | testbench, mutants, coverage | 12 of 12 runs; mutants 29 of 30 and 17 of 20; coverage 99.7% lines, 99.2% branches | runs/bench-first-pass.rst |
| Equivalence | placed netlist equal to the RTL | proved (CI); routed netlist: sign-off equiv 6 of 6 | runs/route-32-third.rst |

## Closed and open

- **Sign-off has not passed.** The whole run on the routed layout of `runs/route-32-third.rst` passed 25
  checks, among them slack (42 of 42, both modes, SS, TT and FF), electrical, parasitics, corners,
  equiv, routing, ir, power, gatesim, bench, mutants and coverage. It failed drc on two rules, M4.W.2
  and M6.W.2 (the plates of the supply via stacks from the M3 straps to M8), and record (no row in
  `runs/signoff.csv` yet); placement and lvs failed only on two pending rows that no longer had a miss under
  them, now removed. Each miss is a row of `signoff/pending`.
- **RTL freeze** is declared at commit 4c79e9b. Later RTL changes need a reason from a report, a review or a
  failing test. No RTL file has changed since.
- **Closed:** specification, interface and integration notes; protocol models (`make model`); reference
  model and all units; twelve testbench runs with a directed check for every review finding, second-review
  case and model counterexample; constraints by mode with the grade settings; synthesis, scan swap and
  stitching, floorplan, supply mesh, placement; clock tree within skew and insertion targets; detailed
  routing without markers, routed ECO and mend stage, GDS, SPEF and hand-off views (LEF, Liberty at SS and
  FF, each corner written in a run of its own); timing and transitions met in sign-off in both modes; CI.
- **Open:** the two DRC rules of the supply stacks; the record row; placed instances well above the estimate of 50,000 (about 21,900 placement buffers
  and polarity inverters, 11,100 clock tree and timing repair cells); the 1.25:1 outline against 1.2:1; the
  last global route edge; a PSN may be read three times for one loss (review row M3). `signoff/pending`
  lists each open item that a run measured.

## Building and testing

The project needs the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts with
OpenROAD and KLayout, Verilator, `rumur` for the protocol models, and the team's synthesis, place-and-route,
simulation and equivalence tools. `tools/README.rst` lists those tools, their versions and which step each
runs; everything that names them is in `tools/`.

| Command | What it does |
| --- | --- |
| `.ci/run` | the test command: `make ci` on a clean checkout |
| `make ci` | sign-off's lock, design, bench, mutants and coverage checks; synthesis; the flow through placement with its four checks; equivalence of the placed netlist with the RTL; early sign-off on the placed DEF; the floorplan check. Ends with `N passed, N failed` |
| `make bench` | all twelve testbench runs in Verilator and the four-state simulator |
| `make model` | the Murphi models (outside CI, each under five minutes); `make model-variants` shows each unsafe variant rejected |
| `make synth`, `make place` | synthesis, and the flow through detailed placement |
| `make finish` | clock tree, routing, ECO, GDS, hand-off views and the own layout checks |
| `make signoff` | rebuilds everything from a clean checkout to GDS and views, runs `signoff run signoff/rrg.toml`, then the own layout checks (`make finish-checks`); fails if either fails |
| `make routed-picture`, `make layout-picture` | the pictures of the routed and the placed layout |

`build/` may be a link to a folder outside the checkout. Synthesis, equivalence and each stage of the layout
run again when the content of their inputs changes, not their dates.

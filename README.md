# Read response generator slice (`rrg`)

The slice turns host-memory read completions into RDMA read responses for one 400G port of an 800G SmartNIC.
Completions return out of order and each leaves at once as a self-describing response with its own PSN and
remote offset. The slice keeps sent and acknowledged PSN bitmaps for 256 QPs over a 256-PSN window, applies
the requester's ACK, SACK and NAK records, reads lost packets again from the host, and sprays responses over
16 paths by credit. It is closed flat in ASAP7 for 850 MHz at SS (0.63 V, 100 C) with ten-year aging
derates, with ten SRAMs and 32 loss-recovery entries.

![Routed layout, SRAM field in the north half](doc/layout_routed.png)

`doc/layout_routed.png` and `doc/layout.png` (placement) are generated: `make routed-picture` and
`make layout-picture` draw them from the routed and placed DEF of the layout in `runs/route-32-fourth.rst`.

**Status: not signed off.** The whole `signoff run` on the routed layout (`runs/route-32-fourth.rst`) passed
27 checks and failed drc and record only on three rows of `signoff/pending` under which nothing failed any
more; those rows are removed, and drc run alone after that (`--only drc`) passed 3 of 3. A whole run after
that change, which alone can print SIGNOFF PASS, has not been made; two own items stay open in
`signoff/pending`. The figures below come from the runs named in each row; `runs/` holds their
records. The specification is `doc/spec.rst`, the port and register behaviour `doc/interface.rst`, the
integration notes `doc/integration.rst`, the review table `doc/design_review.rst` and the protocol models'
notes `doc/models.rst`.

## Targets and results

Figures come from commit 4c79e9b (RTL) with the flow of commit 373caf9, in the whole sign-off run and the
own checks of `runs/route-32-fourth.rst`, unless the row names another run.

| Target | Requirement | Result | Run |
| --- | --- | --- | --- |
| Core clock at SS, 0.63 V, 100 C, aging derates | 850 MHz (1.176 ns) | sign-off slack 42 of 42, both modes, SS, TT and FF: setup worst +89.5 ps (func, SS); hold worst +7.4 ps (FF), +21.2 ps at SS | runs/route-32-fourth.rst |
| Receive and register clocks | 900 MHz, 100 MHz | met in sign-off at every corner | runs/route-32-fourth.rst |
| Transition, load | 80 ps data, 50 ps clock at SS | sign-off electrical 13 of 13 | runs/route-32-fourth.rst |
| Throughput | 64 bytes a cycle | 64.00 (`FIGURE egress_bytes_per_cycle`, `test=workload`) | runs/bench-first-pass.rst |
| Completion to header | at most 9 cycles | 9 (`test=latency`) | runs/bench-first-pass.rst |
| Ack record to resend read | at most 8 cycles | 8 (`test=latency`) | runs/bench-first-pass.rst |
| Size | about 50,000 instances, LR_ENTRIES 32 to 96 | LR_ENTRIES 32; 56,903 synthesized cells; 84,144 placed instances after placement and 98,118 routed (92,697 cells, 5,421 taps and endcaps); listed in `signoff/pending` | runs/synth-lr-entries.rst, runs/route-32-fourth.rst |
| Core clock skew, insertion | 80 ps, 350 ps | 20.2 ps, 290.5 ps right after the tree; 22.5 ps, 293.0 ps after timing repair; 37.2 ps, 302.7 ps routed and extracted | runs/route-32-fourth.rst |
| Clock trunk on M6-M7 | at least 95% | 97.8% of 13,747 um, routed | runs/route-32-fourth.rst |
| SLVT share | at most 25% | 3.2% of cells, routed | runs/route-32-fourth.rst |
| Outline, utilization | 1.2:1, 52% | 205.20 x 164.16 um core (1.25:1, listed in `signoff/pending`), 52.1% at the floorplan | doc/spec.rst, runs/route-32-third.rst |
| Edges, layers | as planned; signals M1-M7, M8-M9 supply | floorplan check 25 of 25; full M8-M9 mesh | runs/route-32-fourth.rst |
| Scan | full scan, 19 chains | 19 chains (16 x 960 or 961, 2 x 577, 1 x 86) ordered by clock branch; shift simulation 19 of 19 on the routed netlist; four-state reset simulation, 0 unknown of 2,297 samples | runs/route-32-fourth.rst |
| Routing | clean | detailed routing 15 markers, 0 after the mend stage; no global route overflow after the repairs; sign-off routing, lvs and drc passed | runs/route-32-fourth.rst |
| Static IR drop | 2% a rail | sign-off ir: VDD 11.6 mV (1.65%), VSS 8.6 mV (1.22%) worst, with the macro powers of the limits | runs/route-32-fourth.rst |
| Power | workload of the testbench | 74.1 mW (sign-off figure `power_mw`), the SRAMs at the macro powers of the limits | runs/route-32-fourth.rst |
| Verification | testbench, mutants, coverage | 12 of 12 runs; mutants 29 of 30 and 17 of 20; coverage 99.7% lines, 99.2% branches | runs/bench-first-pass.rst |
| Equivalence | placed netlist equal to the RTL | proved (CI); routed netlist: sign-off equiv 6 of 6 | runs/route-32-fourth.rst |

## Closed and open

- **Sign-off:** the whole run with `--record` on the layout of `runs/route-32-fourth.rst` gave SIGNOFF FAIL:
  27 checks passed (among them slack 42 of 42 in both modes at SS, TT and FF, electrical, parasitics,
  corners, lvs, equiv, routing, ir, power, placement, gatesim, bench, mutants and coverage); drc and record
  failed only on the pending rows `rrg:drc:rule/M4.W.2`, `rrg:drc:rule/M6.W.2` and `rrg:record`, whose
  misses this layout no longer has, and which are now removed. The run wrote `runs/signoff.csv`. The design
  is not signed off until a whole run prints SIGNOFF PASS.
- **RTL freeze** is declared at commit 4c79e9b. Later RTL changes need a reason from a report, a review or a
  failing test. No RTL file has changed since.
- **Closed:** specification, interface and integration notes; protocol models (`make model`); reference
  model and all units; twelve testbench runs with a directed check for every review finding, second-review
  case and model counterexample; constraints by mode with the grade settings; synthesis, scan swap and
  stitching, floorplan, supply mesh within the width rules, placement; clock tree within skew and
  insertion targets; detailed routing without markers, routed ECO and mend stage, GDS, SPEF and hand-off
  views (LEF, Liberty at SS and FF, each corner written in a run of its own); timing, transitions, IR drop,
  DRC and LVS met in sign-off in both modes; CI.
- **Open:** placed instances well above the estimate of 50,000 (about 21,800 placement buffers and polarity
  inverters, 12,000 clock tree and timing repair cells); the 1.25:1 outline against 1.2:1; a PSN may be
  read three times for one loss (review row M3). `signoff/pending` lists each open item that a run
  measured.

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

# Read response generator slice (`rrg`)

The slice turns host-memory read completions into RDMA read responses for one 400G port of an 800G SmartNIC.
Completions return out of order and each leaves at once as a self-describing response with its own PSN and
remote offset. The slice keeps sent and acknowledged PSN bitmaps for 256 QPs over a 256-PSN window, applies
the requester's ACK, SACK and NAK records, reads lost packets again from the host, and sprays responses over
16 paths by credit. It is closed flat in ASAP7 for 850 MHz at SS (0.63 V, 100 C) with ten-year aging
derates, with ten SRAMs and 32 loss-recovery entries.

![Placed layout, SRAM field in the north half](doc/layout.png)

`doc/layout.png` is generated: `make layout-picture` draws it from the placed DEF of the 16 um channel
placement of commit 4c79e9b.

**Status: not signed off.** The figures below come from the runs named in each row; `runs/` holds their
records. The specification is `doc/spec.rst`, the port and register behaviour `doc/interface.rst`, the
integration notes `doc/integration.rst`, the review table `doc/design_review.rst` and the protocol models'
notes `doc/models.rst`.

## Targets and results

| Target | Requirement | Result | Run |
| --- | --- | --- | --- |
| Core clock at SS, 0.63 V, 100 C, aging derates | 850 MHz (1.176 ns) | placed WNS -14.8 ps, TNS -54.8 ps; routed (24 um channels, before the ECO) setup +89.5 ps, hold +4.6 ps | runs/route-32.rst |
| Receive and register clocks | 900 MHz, 100 MHz | met at placement; receive hold about -24 ps before the ECO's hold repair | runs/route-32.rst |
| Throughput | 64 bytes a cycle | 64.00 (`FIGURE egress_bytes_per_cycle`, `test=workload`) | runs/bench-first-pass.rst |
| Completion to header | at most 9 cycles | 9 (`test=latency`) | runs/bench-first-pass.rst |
| Ack record to resend read | at most 8 cycles | 8 (`test=latency`) | runs/bench-first-pass.rst |
| Size | about 50,000 instances, LR_ENTRIES 32 to 96 | LR_ENTRIES 32; 58,121 synthesized cells; 84,450 placed instances (78,894 cells, 5,556 taps) | runs/synth-lr-entries.rst, runs/route-32.rst |
| Core clock skew, insertion | 80 ps, 350 ps | 30.4 ps, 287.1 ps right after the tree and 26.5 ps, 283.0 ps after timing repair (32 entries); 42.4 ps, 302.7 ps routed and extracted (48 entries); the 32-entry routed layout could not be extracted | runs/route-32.rst, runs/route-48-first.rst |
| Clock trunk on M6-M7 | at least 95% | 97.9% of 13,074 um (32-entry routed layout) | runs/route-32.rst |
| SLVT share | at most 25% | 3.5% of cells, routed | runs/route-32.rst |
| Outline, utilization | 1.2:1, 52% | 205.20 x 164.16 um core (1.25:1), 51.8% at the floorplan | doc/spec.rst, runs/place-32-second.rst |
| Edges, layers | as planned; signals M1-M7, M8-M9 supply | floorplan check 25 of 25; full M8-M9 mesh | runs/place-32-second.rst |
| Scan | full scan, 19 chains | 19 chains (16 x 960, 2 x 577, 1 x 86); shift simulation 19 of 19 on the routed netlist; four-state reset simulation, 0 unknown of 2,297 samples | runs/route-32.rst |
| Routing | clean | 39 router faults after detailed routing, 30 shorts after the ECO (24 um channels) | runs/route-32.rst |
| Static IR drop | 2% a rail | not analysed | |
| Verification | testbench, mutants, coverage | 12 of 12 runs; mutants 29 of 30 and 17 of 20; coverage 99.7% lines, 99.2% branches | runs/bench-first-pass.rst |
| Equivalence | placed netlist equal to the RTL | proved (CI) | |

Figures come from commit 4c79e9b (RTL) with the flow of commits 942572a and 9395d77, unless the row names
another run.

## Closed and open

- **Sign-off has not passed.** The design is not signed off. A whole `signoff run` was started on the
  24 um channel layout of the final RTL and had not ended when this commit was made. It had judged lock,
  design, size and grid (passed), placement (278 hold buffers of the routed ECO outside their regions),
  lvs (15 router shorts) and structure (two allowances for the unstitched scan ports, since removed). Slack
  and electrical were judged only on the 48-entry layout (all corners met; receive-input slew since fixed).
- **RTL freeze** is declared at commit 4c79e9b. Later RTL changes need a reason from a report, a review or a
  failing test.
- **Closed:** specification, interface and integration notes; protocol models (`make model`); reference
  model and all units; twelve testbench runs with a directed check for every review finding, second-review
  case and model counterexample; constraints by mode with the grade settings; synthesis, scan swap and
  stitching, floorplan, supply mesh, placement within the 5% timing target; clock tree within skew and
  insertion targets; CI.
- **Open:** 39 router faults; the routed ECO and the final DEF, GDS and views of the 24 um layout; the
  whole sign-off run in both modes; static IR drop; placed instances well above the estimate of 50,000
  (about 21,000 placement buffers and about 14,500 inverters from keeping register polarity); the 1.25:1
  outline against 1.2:1; a PSN may be read three times for one loss (review row M3). `signoff/pending`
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
| `make signoff` | rebuilds everything from a clean checkout to GDS and runs `signoff run signoff/rrg.toml` |

`build/` may be a link to a folder outside the checkout. A stage runs again when the content of its inputs
changes.

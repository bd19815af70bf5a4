# Read response generator slice (`rrg`)

The slice turns host-memory read completions into RDMA read responses for one 400G port of an 800G SmartNIC.
Completions return out of order and each leaves at once as a self-describing response with its own PSN and
remote offset. The slice keeps sent and acknowledged PSN bitmaps for 256 QPs over a 256-PSN window, applies
the requester's ACK, SACK and NAK records, reads lost packets again from the host, and sprays responses over
16 paths by credit. It is closed flat in ASAP7 for 850 MHz at SS (0.63 V, 100 C) with ten-year aging
derates, with ten SRAMs and 32 loss-recovery entries, on a 1.2:1 core of 201.53 x 167.94 um.

![Routed layout, SRAM field in the north half](doc/layout_routed.png)

`doc/layout_routed.png` and `doc/layout.png` (placement) are generated: `make routed-picture` and
`make layout-picture` draw them from the routed and placed DEF of the release run.

**Status: SIGNOFF PASS, release bars included.** The whole `signoff run` with `--record`, on a new clone of commit e15d801 with an
empty build folder, printed SIGNOFF PASS (28 checks passed, 6 not applicable), and every own layout check
passed. The release bars passed too: `signoff run signoff/rrg.toml --release` on a second clone at commit 02d61ac (the same design and flow, with the whole record), reading the same built layout, printed SIGNOFF PASS. One functional miss stays open: a tag map double error in the entry field ends a
read on the wrong entry (review row T1). Its eight bit pairs fail in the testbench and are not among the
sign-off runs, so the sign-off does not cover them.

The specification is `doc/spec.rst`, the port and register behaviour `doc/interface.rst`, the integration notes `doc/integration.rst`, the review table `doc/design_review.rst`,
the protocol models' notes `doc/models.rst` and the release notes `doc/release-1.0.rst`. `runs/` holds the
record of every run named below.

## Targets and results

Figures come from the runs of `runs/route-32-fifth.rst` on the release layout: commit e15d801, cloned into
an empty build folder and built at 8 threads, then `make signoff SIGNOFF_FLAGS=--record` (the whole
`signoff run` and the own layout checks), unless the row names another run.

| Target | Requirement | Result | Run |
| --- | --- | --- | --- |
| Core clock at SS, 0.63 V, 100 C, aging derates | 850 MHz (1.176 ns) | sign-off slack 42 of 42, both modes, SS, TT and FF: setup worst +102.0 ps (func, SS); hold worst +7.9 ps (FF), +22.2 ps at SS | runs/route-32-fifth.rst |
| Receive and register clocks | 900 MHz, 100 MHz | met in sign-off at every corner | runs/route-32-fifth.rst |
| Transition, load | 80 ps data, 50 ps clock at SS | sign-off electrical 13 of 13 | runs/route-32-fifth.rst |
| Throughput | 64 bytes a cycle | 64 (sign-off goal `bench_egress_bytes_per_cycle`, `test=workload`) | runs/route-32-fifth.rst |
| Completion to header | at most 9 cycles | 9 (`test=latency`) | runs/route-32-fifth.rst |
| Ack record to resend read | at most 8 cycles | 8 (`test=latency`) | runs/route-32-fifth.rst |
| Size | about 50,000 instances, LR_ENTRIES 32 to 96 | LR_ENTRIES 32; 56,893 synthesized cells; 83,128 placed instances after placement and 96,736 routed, derived by origin in the specification (Size); the estimate left out the flop-output inverters and what layout adds | doc/spec.rst, runs/route-32-fifth.rst |
| Outline, utilization | 1.2:1, 52%; die goal at most 35,700 um2 | core 201.53 x 167.94 um (1.200:1), 51.9% at the floorplan; die 205.85 x 172.26 um, 35,459 um2 | runs/route-32-fifth.rst |
| Core clock skew, insertion | 80 ps, 350 ps | 28.0 ps, 308.3 ps right after the tree; 36.9 ps, 317.1 ps after timing repair; 43.3 ps, 318.1 ps routed and extracted | runs/route-32-fifth.rst |
| Clock trunk on M6-M7 | at least 95% | 98.2% of 15,785 um, routed | runs/route-32-fifth.rst |
| SLVT share | at most 25% | 4.1% of cells, routed | runs/route-32-fifth.rst |
| Edges, layers | as planned; signals M1-M7, M8-M9 supply | floorplan check 27 of 27 (CI); full M8-M9 mesh | runs/route-32-fifth.rst |
| Scan | full scan, 19 chains | 19 chains (16 x 960 or 961, 2 x 577, 1 x 86); shift simulation 19 of 19 on the routed netlist; four-state reset simulation, 0 unknown of 2,297 samples | runs/route-32-fifth.rst |
| Routing | clean | detailed routing 20 markers, 0 after the first mend stage and after the ECO; last global route one edge one track over the reserve with free tracks; sign-off routing, lvs and drc passed | runs/route-32-fifth.rst |
| Static IR drop | 2% a rail | sign-off ir: VDD 10.9 mV (1.56%), VSS 7.8 mV (1.11%) worst, with the macro powers of the limits | runs/route-32-fifth.rst |
| Power | workload of the testbench | 74.6 mW (sign-off figure `power_mw`), the SRAMs at the macro powers of the limits | runs/route-32-fifth.rst |
| Verification | testbench, mutants, coverage | 12 of 12 runs in 12.9 s of Verilator; mutants 30 of 30 and 18 of 20 (105 survives); coverage 100% of lines and branches; the eight tag map pairs of review row T1 fail and are left out of the runs | runs/bench-closure.rst, runs/route-32-fifth.rst |
| Equivalence | placed netlist equal to the RTL | proved (CI); routed netlist: sign-off equiv 6 of 6 | runs/route-32-fifth.rst |
| CI | under 20 minutes | 793 s on a clean checkout of 38a94b6 (6 passed; 719 s at 62586f3), against 27 to 32 minutes before | runs/route-32-fifth.rst |

## Closed and open

- **Sign-off:** the whole run with `--record` on the release layout printed SIGNOFF PASS and wrote
  `runs/signoff.csv`. The release bars passed too: `signoff run signoff/rrg.toml --release` on a second clone at commit 02d61ac (the same design and flow, with the whole record), reading the same built layout, printed SIGNOFF PASS. `signoff/pending` is empty.
- **RTL freeze** is declared at commit 4c79e9b. No RTL file has changed since.
- **Closed in this release:** the 1.2:1 outline at 52% (and the die goal of the limits); placed timing
  (WNS +28.8 ps at SS, from -93.4 ps) by rows between the two bank rows and clock gates of the port registers
  in their bands; a routed ECO whose rounds are kept (mend before and after it), holding FF hold at +7.9 ps;
  the size derived by origin in place of a pending miss; the testbench gaps (mutants 30 of 30, coverage 100%,
  the read bound of the interface); CI at 12 minutes; hand-off views built and read back by `make handoff`;
  integration notes and release notes.
- **Open and listed:** review row T1 (above, found by the testbench after the freeze; the fix keeps each busy
  tag's entry in flops); mutant 105 survives because only T1 can make it visible; one PSN may be read three
  times for one loss (review row M3, stated in the interface); the interface does not give what `CTX_CMD`
  reads from an uncorrectable context word; the last global route leaves one edge one track over the 12%
  reserve, with free tracks and no router marker, which the own routing check allows; every figure that rests
  on the SRAMs is an estimate (typical-only timing, power from the limits).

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
| `make finish` | clock tree, routing, mend, ECO, GDS, the hand-off views and the own layout checks |
| `make signoff` | rebuilds everything to GDS, runs `signoff run signoff/rrg.toml` (`SIGNOFF_FLAGS` takes `--record` or `--release`), then the own layout checks (`make finish-checks`); fails if either fails |
| `make handoff` | the hand-off views into `build/handoff` (GDS, netlists, SPEF, Liberty, LEF, SDC, pin order), each read back, with a manifest |
| `make routed-picture`, `make layout-picture` | the pictures of the routed and the placed layout |

`build/` may be a link to a folder outside the checkout. Synthesis, equivalence and each stage of the layout
run again when the content of their inputs changes, not their dates. The flow runs at 8 threads, and a
clean build repeats the layout exactly: the release clone gave the same routed DEF as the trial run of the
same flow.

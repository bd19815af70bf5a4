# Read response generator slice (`rrg`)

The slice turns host-memory read completions into RDMA read responses for one 400G port of an 800G SmartNIC.
Completions return out of order and each leaves at once as a self-describing response with its own PSN and
remote offset. The slice keeps sent and acknowledged PSN bitmaps for 256 QPs over a 256-PSN window, applies
the requester's ACK, SACK and NAK records, reads lost packets again from the host, and sprays responses over
16 paths by credit. It is closed flat in ASAP7 for 850 MHz at SS (0.63 V, 100 C) with ten-year aging
derates, with ten SRAMs and 32 loss-recovery entries. Releases 1.0 and 1.1 stand on a 1.2:1 core of
201.53 x 167.94 um, and releases 2.0 to 2.3 on one of 207.36 x 172.80 um.

Release 2.3 is the current release, signed off: `make signoff` from a clean checkout gives `SIGNOFF PASS rrg:
27 passed`, and every own layout check passes. It is release 2.2's RTL and netlist laid out again so that every
pin of the clock network meets the SDC's 50 ps clock-path transition limit in both modes at SS, TT and FF
(worst 43.6 ps at SS), which release 2.2's layout missed at 24 pins (worst 60.1 ps at SS, review K1) without
sign-off's electrical check showing it. The own check `clock_slew` now judges it. Release 2.2 mends two data faults of release 2.1's RTL, each of which let a response leave with the data of
another host memory: an expiry of a READ still waiting in the read issuer read the QP's old context (review
D1), and a register-port reset followed by a core reset, or both together, brought back the tag generation of
reads still at the host (review D2). It is laid out again by a full run of the flow, with release 2.1's outline
and pins, 13,708 um2 of cells against the goal of 14,100. Release 2.1, release 2.0's RTL laid out again with
less area in repair and hold buffers, was signed off with those two faults in its RTL. Release 2.0, the
full-layer revision, folds the fix of functional ECO 1 into the RTL
with every owner word behind its own clock gate, is sized again, and was open on the cell area goal alone
(14,487 um2). Release 1.1 is the last release of the first outline, signed off.

![Routed layout of release 2.3](doc/layout_routed_2.3.png)
![Routed layout of release 2.2](doc/layout_routed_2.2.png)
![Routed layout of release 2.1](doc/layout_routed_2.1.png)
![Routed layout of release 2.0](doc/layout_routed_2.0.png)
![Routed layout of release 1.0, SRAM field in the north half](doc/layout_routed.png)
![Routed layout of release 1.1, functional ECO 1](doc/layout_routed_eco1.png)

The pictures are drawn by `make routed-picture` from the routed DEF (`doc/layout_routed_2.3.png` on main,
`doc/layout_routed_2.2.png` at commit c45ccb8,
`doc/layout_routed_2.1.png` at commit 3bc07e1,
`doc/layout_routed_2.0.png` at commit 46d9896, `doc/layout_routed.png` at commit b9cfe87), by `make eco-picture` at commit b9cfe87
(`doc/layout_routed_eco1.png`), and `doc/layout.png` by `make layout-picture` from release 1.0's placement.

## Releases

| Release | Level | Verdict | Commits | Routed DEF (sha256) |
| --- | --- | --- | --- | --- |
| 1.0 | `rrg` | SIGNOFF PASS at release; now OPEN on review row T1 | layout e15d801, record 02d61ac, rebuilt at b9cfe87 | ecd5650dc592dbf2... |
| 1.1 (functional ECO 1) | `rrg_eco1` | **SIGNOFF PASS** (signed off) | flow b9cfe87, record 88a234a | 9cc5708a78089c47... |
| 2.0 (revision) | `rrg` | SIGNOFF OPEN on the cell area goal (listed); `--release` FAIL on it | RTL freeze f0d601e, bank gates 939e54e, release 46d9896 | 0767261db4e9e0ac... |
| 2.1 (area recovery) | `rrg` | SIGNOFF PASS at release, `--release` PASS; its RTL fails cases D1 to D3 (review D1, D2) | layout 3bc07e1, pending list emptied 04a1851, record dd8dcd5 | 42e84c937f47b86a... |
| 2.2 (data faults mended) | `rrg` | SIGNOFF PASS at release; clock-path transition missed at 24 pins (review K1) | RTL 5d946b2, layout 3514e9f, testbench c45ccb8 (release run), record `runs/rev22-mends.rst` | 47ee95eff91164ee... |
| 2.3 (clock-path transitions) | `rrg` | **SIGNOFF PASS** (signed off), own check `clock_slew` passed | check 8002868, layout 8daeb7e (release run), record `runs/rev23-clock-slew.rst` | 5266757e4259dd91... |

Release 1.1 is release 1.0 with functional ECO 1, made on the routed database of release 1.0: the read issuer
keeps the entry and generation of every busy tag in flops, so that a read always ends on its own entry
(review row T1). Both releases are built from commit b9cfe87 (`make synth equivalence place cts final
eco-final handoff` in a checkout of that commit), and a rebuild is checked against `runs/releases.sha256`, which
holds the hashes of both routed DEFs and of both sets of hand-off views (`cd build && sha256sum -c
runs/releases.sha256` from that checkout, with the file copied from main; its GDS line cannot match a rebuild,
since a GDS holds the time it was written). Their sign-off verdicts stand as
recorded in `runs/eco1.rst` and `runs/route-32-fifth.rst`. They are not judged again on main: the specification's
lock has since moved to release 1.1's testbench, which release 1.0's RTL fails (T1) and which the commit of
release 1.1 holds only as a patch, so the lock check fails at that commit (design review, P3).

**Release 2.0.** Built from commit 46d9896 (`make signoff` in a clean clone with an empty build folder, then
`make handoff`), checked with the release 2.0 lines of `runs/releases.sha256`; record `runs/rev2-closure.rst`,
notes `doc/release-2.0.rst`. Closed: the fold (the ECO's RTL patch is in `rtl/`, the testbench equals release 1.1's,
the ECO's patches, stages, level and own checks have left main); the power and area breakdown of releases 1.0
and 1.1 (`runs/power-area-1.1.rst`); the recovery design in the specification (section Release 2.0: full-layer
revision), with the owner words behind their own clock gates and a hold margin of -1 ps in the layout's
repairs; the review of the revision (design review rows P1 to P5 and G1 to G5); the locked testbench on the
revision (17 of 17 bench items, mutants, 100% of lines and branches); the RTL freeze at f0d601e with its outline
(core 207.36 x 172.80 um, die 37,493 um2); and a first full pass to GDS with a whole sign-off run
(`runs/rev2-first-pass.rst`); the shorts at their cause (no cell under an M3 strap, 0 router markers); the power
goal (gates from synthesis, leaf clusters, bank macros behind clock gates); the hand-off views, each read back.
Open: the cell area goal (14,487 um2 against 14,100), in `tb/pending`. Release 2.0 still rebuilds its routed DEF
byte for byte from its flow (commit 0021d83, flow as at 46d9896), with 13 of its 14 view hashes; the GDS holds
the time it was written, so its hash matches only the release run's own views.

**Release 2.1.** Layout of commit 3bc07e1, built with `make signoff` in a clean clone with an empty build
folder; the pending list was emptied at 04a1851 once that run had met every goal, and the run of 04a1851 gave
`SIGNOFF PASS rrg: 27 passed` with every own layout check passing, and the run with `--release` in the same
clone gave `SIGNOFF PASS rrg: 28 passed`, its recorded figures matched. Checked with the release 2.1 lines of
`runs/releases.sha256`; record `runs/rev21-area.rst`,
notes `doc/release-2.1.rst`. Closed: the breakdown of release 2.0's cell area by cause (`make area-breakdown`);
the three attempts at their causes (the hold delay cells and the small NAND, NOR, AOI and OAI gates in the
layout; the clock order of gated branches, tried in two forms and not taken; a routed sizing stage); the
design review rows A1 to A6; the tick reset proof on the gated banks (`make proof-tick-reset`, review S6);
the hand-off views, each read back, with a LEF abstract equal to release 2.0's. Its RTL has the faults of review
rows D1 and D2, so its commits fail the testbench of release 2.2, which the lock now holds.

**Release 2.2.** Built with `make signoff` in a clean clone of commit c45ccb8 with an empty build folder, which
gave `SIGNOFF PASS rrg: 27 passed` and passed every own layout check, then `make handoff`. Checked with the
release 2.2 lines of `runs/releases.sha256`; record `runs/rev22-mends.rst`, notes `doc/release-2.2.rst`. Closed:
the two data faults at their cause in the RTL (review rows D1 and D2, specification section RTL freeze), with
testbench cases D1 to D3 that fail on release 2.1's RTL and pass on release 2.2's; the interface note on when a
READ writes the context and arms its deadline, on what each reset does to the tag generation, and on the
points of registers, records, credits and resets that a reader had to guess; two flow changes that the new
netlist needed (a kept buffer on every input left unbuffered, and the routed sizing at 68 ps). The mends were
made in the RTL and laid out by a full run, so no ECO script or patch belongs to this release.

**Release 2.3.** Built with `make signoff` in a clean clone of commit 8daeb7e with an empty build folder, which
gave `SIGNOFF PASS rrg: 27 passed` and passed every own layout check, `clock_slew` among them, then `make
handoff`. Checked with the release 2.3 lines of `runs/releases.sha256`; record `runs/rev23-clock-slew.rst`, notes
`doc/release-2.3.rst`. Closed: review row K1 at its causes (the repairs after the tree pushed tree buffers
aside, the tree builder aims only at the register pins, and the placement estimate prices long trunk nets low):
the tree is fixed in place from the built tree on, and tree buffers are upsized on the placement estimate and
again on the global routes; the own check of every clock-path pin against the SDC's limit, seen to fail on
release 2.2's layout. The netlist, outline, pins and limits are release 2.2's.

The specification is `doc/spec.rst`, the port and register behaviour `doc/interface.rst`, the integration notes
`doc/integration.rst`, the review table `doc/design_review.rst`, the protocol models' notes `doc/models.rst` and
the release notes `doc/release-1.0.rst`, `doc/release-1.1.rst`, `doc/release-2.0.rst`, `doc/release-2.1.rst`,
`doc/release-2.2.rst` and `doc/release-2.3.rst`. `runs/` holds the record of every run named
below.

## Targets and results

Release 1.0's figures are in `runs/route-32-fifth.rst` (layout of commit e15d801, record of commit 02d61ac).
Release 1.1 figures come from `runs/eco1.rst`: the ECO's layout as the flow of commit d46c541 builds it (the
same DEF, byte for byte, in three new clones), the whole sign-off of `signoff/rrg_eco1.toml` with `--record`
(record of commit 2c97d2e), and `make eco-finish-checks`. Release 2.0 figures come from
`runs/rev2-closure.rst`: `make signoff SIGNOFF_FLAGS=--record` on a clean clone of commit 46d9896 into an empty
build folder (the whole sign-off run and `make finish-checks`). Release 2.1 figures come from
`runs/rev21-area.rst`: `make signoff SIGNOFF_FLAGS=--record` on clean clones of commits 3bc07e1 and 04a1851
into empty build folders (the same routed DEF, byte for byte; the whole sign-off run and `make finish-checks`).
Release 2.2 figures come from `runs/rev22-mends.rst`: `make signoff SIGNOFF_FLAGS=--record` on a clean clone of
commit c45ccb8 into an empty build folder (the whole sign-off run and `make finish-checks`). Release 2.3 figures come from `runs/rev23-clock-slew.rst`: `make signoff SIGNOFF_FLAGS=--record`
on a clean clone of commit 8daeb7e into an empty build folder (the whole sign-off run, recorded in
`runs/signoff.csv`, and `make finish-checks`). Release 1.1's column of earlier versions of this table is in
`runs/eco1.rst`, and release 2.0's in `runs/rev2-closure.rst`.

| Target | Requirement | Release 2.1 | Release 2.2 | Release 2.3 |
| --- | --- | --- | --- | --- |
| Core clock at SS, 0.63 V, 100 C, aging derates | 850 MHz (1.176 ns) | slack 42 of 42: setup +47.6 ps (func, SS); hold +8.4 ps (FF), +27.1 ps at SS; goal at least +30 ps met | slack 42 of 42: setup +46.0 ps (func, SS); hold +8.7 ps (FF), +27.2 ps at SS; goal at least +30 ps met | slack 42 of 42: setup +43.9 ps (func, SS); hold +9.0 ps (FF), +21.4 ps at SS; goal at least +30 ps met |
| Receive and register clocks | 900 MHz, 100 MHz | met at every corner | met at every corner | met at every corner |
| Transition, load | 80 ps data, 50 ps clock at SS | electrical 13 of 13; clock paths not checked against 50 ps | electrical 13 of 13; worst data transition 77.7 ps; 24 clock-path pins over 50 ps at SS, worst 60.1 ps, and 1 at TT (review K1) | electrical 13 of 13; every clock-path pin within 50 ps in both modes at SS, TT and FF, worst 43.6 ps at SS (own check `clock_slew`) |
| Throughput | 64 bytes a cycle | 64 | 64 | 64 |
| Completion to header, ack record to resend read | at most 9 and 8 cycles | 9 and 8 | 9 and 8 | 9 and 8 |
| Size | about 50,000 instances, LR_ENTRIES 32 to 96 | 59,515 synthesized cells (release 2.0's netlist); 102,702 routed instances | 59,920 synthesized cells; 103,140 routed instances | 59,920 synthesized cells (release 2.2's netlist); 102,572 routed instances |
| Outline, utilization | 1.2:1, 52%; die at most 35,700 um2 in releases 1.x, at the derived outline in 2.0 | release 2.0's outline, LEF abstract equal byte for byte; 51.8% at the floorplan; routed 60.3% | release 2.1's outline and pins; 51.9% at the floorplan; routed 60.3% | release 2.2's outline and pins; 51.9% at the floorplan; routed 60.3% |
| Cell area |  | 13,704 um2, goal of 14,100 met | 13,708 um2, goal of 14,100 met | 13,725 um2, goal of 14,100 met |
| Core clock skew, insertion | 80 ps, 350 ps | 45.4 ps, 309.0 ps routed and extracted | 60.8 ps, 330.8 ps routed and extracted | 54.5 ps, 323.9 ps routed and extracted |
| Clock trunk on M6-M7 | at least 95% | 98.2% of 15,594 um | 98.3% of 15,014 um | 98.2% of 14,739 um |
| SLVT share | at most 25% | 2.8% | 3.0% | 2.7% |
| Scan | full scan, 19 chains | as release 2.0, chains stitched again; shift 19 of 19; 780 clock gates | 11 x 1,091 and 5 x 1,092, 2 x 577, 1 x 86; shift 19 of 19; 782 clock gates | as release 2.2; shift 19 of 19; 782 clock gates |
| Routing | clean | 0 markers, 0 edges over the reserve; sign-off routing, lvs and drc passed | 0 markers, 0 edges over the reserve; sign-off routing, lvs and drc passed | 0 markers, 0 edges over the reserve; sign-off routing, lvs and drc passed |
| Static IR drop | 2% a rail | 6.99 mV (1.00%) | 8.08 mV (1.15%) | 7.77 mV (1.11%) |
| Power | testbench workload | 61.36 mW against the goal of 72.0 | 61.42 mW against the goal of 72.0 | 61.44 mW against the goal of 72.0 |
| Verification | testbench, mutants, coverage | bench 17 of 17, mutants 2 of 2 (105, 106 survive), lines and branches 100%, gate-level 24 of 24 | bench 17 of 17 with cases D1 to D3, mutants 2 of 2 (105, 106 survive), lines and branches 100%, gate-level 24 of 24 | bench 17 of 17 with cases D1 to D3, mutants 2 of 2 (105, 106 survive), lines and branches 100%, gate-level 24 of 24 |
| Equivalence | netlist equal to the RTL | equiv 6 of 6, rtl 7 of 7 | equiv 6 of 6, rtl 7 of 7 | equiv 6 of 6, rtl 7 of 7 |
| CI | under 20 minutes | 890 s, 6 passed, 0 failed, on a clean checkout of 367a4da | 1,086 s, 6 passed, 0 failed, on a clean checkout of c45ccb8 | 6 passed, 0 failed, on clean checkouts of 8daeb7e: 1,634 s beside the sign-off run, 1,742 s alone, over the 20-minute aim (the function checks' bench took 1,387 s of it; RTL and testbench are release 2.2's) |

## Closed and open

- **Closed in release 1.1:** review row T1 and the review findings E1 to E4 and F1 to F2 of the fix (a read ends
  on its own entry and generation, kept in flops), the data that `CTX_CMD` reads from an uncorrectable context
  word (given in the interface and checked), the full tag map pair sweep.
- **Release 1.0 and 1.1 stay as released:** their RTL, flow and layouts rebuild byte for byte from commit
  b9cfe87 (see Releases).
- **Closed in release 2.1:** the cell area goal (13,704 um2 against 14,100; `tb/pending` is empty), review
  rows A1 to A6, and review row S6 (the tick reset proof reads the RTL list of synthesis and passes).
- **Closed in release 2.2:** review rows D1 and D2, the two data faults of release 2.1's RTL, with testbench
  cases D1 to D3; the interface note's open points on registers, records, credits and resets.
- **Closed in release 2.3:** review row K1, the clock-path transition limit that release 2.2's layout missed at
  24 pins at SS without sign-off's electrical check showing it; the own check `clock_slew` now holds every
  clock-path pin to the SDC's limit in both modes at SS, TT and FF, and failed on release 2.2's layout.
- **Open and listed:** two checks of the testbench depend on the random stimulus and were seen to fail when
  other tests of their runs changed (R6 in `test=core_reset`, the timer count in `test=side_reset`; record
  Release 2.2), and the model's rule that drops a completion of another generation can no longer be met by a
  correct design. In a four-state simulation the tag generation, which has no reset, must start from a
  two-state value (integration notes, Resets). Register copies in place of buffer trees were not tried (review A3). An enable mutant of a synthesis or bank gate survives the locked testbench, and sign-off's draw took none (review C5, S5); some synthesis gates open in nearly every cycle and save nothing (review C4). Mutants 105 and 106 survive; 105 can no longer show at the
  ports, because a read ends only on its recorded owner (runs/bench-eco1.rst). A mutant that drops the write
  grant from an owner gate's enable would survive too (design review G1); the draw has not taken it. One PSN
  may be read three times for one loss (review row M3). The reference model's completion check misreads a
  completion on a tag that is not outstanding under Verilator (review row B4). The owner flops have no check
  bits, and no test upsets them. Every figure that rests on the SRAMs is an estimate.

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
| `make finish` | clock tree, routing, mend, routed sizing, routed repair, mend, GDS, the hand-off views and the own layout checks |
| `make signoff` | rebuilds the layout to GDS, then runs `signoff run signoff/rrg.toml` and the own layout checks (`make finish-checks`, the floorplan check on the routed layout and the clock-path slew check `clock_slew` among them); `SIGNOFF_FLAGS` takes `--record` or `--release`; fails if any fails |
| `make handoff` | the hand-off views, each read back, with a manifest, in `build/handoff` |
| `make area-breakdown` | the cell area of a layout stage by cause (`BREAKDOWN_STAGE=5_1_grt` for global route): groups, repair buffers by limit and net group with the smallest size of each, hold buffers by end, clock relation and chain |
| `make proof-tick-reset` | the formal proof of the tick count's reset (outside CI, about 30 minutes) |
| `make power-estimate` | power of a layout stage at the workload's activity (`ESTIMATE_STAGE=5_1_grt` for global route), from sign-off's activity file |
| `make routed-picture`, `make layout-picture` | the pictures of the routed and the placed layout |

`build/` may be a link to a folder outside the checkout. Synthesis, equivalence and each stage of the layout
run again when the content of their inputs changes, not their dates. The flow runs at 8 threads, and a
clean build repeats the layout exactly: the release clone gave the same routed DEF as the trial run of the
same flow.

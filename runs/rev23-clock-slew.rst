Release 2.3: clock-path transitions
===================================

The SDC holds every clock path to 50 ps of transition at every corner
(``set_max_transition -clock_path 50``). Sign-off's electrical check judges
data pins against the SDC's 80 ps and Liberty's limits, and passed release
2.2 with 13 of 13 items, but it does not judge clock paths against 50 ps.
Release 2.3 is release 2.2's RTL and netlist laid out again so that every
clock-path pin meets that limit. Every run below ran on 8 threads in its
own build folder.

The check
---------

``scripts/clock_slew.tcl`` (own check ``clock_slew`` in ``make
finish-checks``) walks each clock from its source through buffers,
inverters and clock gates to the register and SRAM clock pins, fails when a
register clock pin lies off the network that it finds, and holds every pin
of the network to the clock-path limit that it reads back from the SDC, in
both modes at SS, TT and FF. ``scripts/extract_spef.tcl`` extracts the
routed DEF for it once, in OpenROAD, with the kit's cut resistance on every
via layer. The layout tool's extraction keeps the vias at zero ohms whatever
resistance their layers are given: on release 2.2's layout it read 58.31 ps
at the worst pin with and without them, where OpenROAD's extraction with
them, and sign-off's own SPEF, read 60.09 ps.

On release 2.2's routed layout (rebuilt from commit 1067061, the same DEF,
47ee95ef..., byte for byte) the check fails:

.. code-block:: text

   clock_slew func/SS: 23354 clock-path pins, worst 60.09 ps at clkbuf_leaf_0_u_egress_u_out__0002_/A (limit 50.0), 24 over the limit
   clock_slew func/TT: 23354 clock-path pins, worst 50.40 ps at clkbuf_leaf_0_u_egress_u_out__0002_/A (limit 50.0), 1 over the limit
   clock_slew func/FF: 23354 clock-path pins, worst 46.56 ps at clkbuf_leaf_0_u_egress_u_out__0002_/A (limit 50.0), 0 over the limit

and the same in mode ``shift``. All 24 pins are inputs of tree buffers on
long trunk nets of gated branches: the egress output slices' gates
``_0001_``, ``_0002_`` and ``_0010_``, the egress stage gate ``_0009_`` and
the ack skid gate ``_001_``.

Causes
------

- **The repairs move the tree.** The root buffer of the gated branch of
  egress output slice 9 (``clkbuf_0_u_egress_u_out__0002_``, BUFx10) drives
  five leaf buffers along 100 um of the east edge. The tree left it at x =
  197.9 um, and its leaf inputs at 44.2 ps on the placement estimate. The
  design and timing repairs after the tree legalize their own buffers, and
  pushed it to x = 181.4 um: its net grew, and its leaf inputs read 56.1 ps
  on the same estimate. The final legalization of that stage moved nothing;
  the moves come from the repairs' own legalization.
- **The tree builder aims only at the register pins.** Its slew aim (34.6
  ps at the registers) says nothing of the inputs of tree buffers, and it
  warned of 11 clock nets that may pass the limit.
- **The placement estimate prices long trunk nets low.** Across the tree's
  pins, routed slews (with the cuts) read up to 30% above the placement
  estimate of the same cells, against at most 8% above the global-route
  estimate (7% below it at the median).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Clock-path slew at SS (own check)
     - Decision
   * - release 2.2
     - none
     - 60.09 ps, 24 pins over (TT: 1)
     - fault found
   * - ``a``
     - tree buffers upsized on the placement estimate, aim 42 ps, before
       and after the leaf balance (33 upsizings); tree cells fixed for the
       last legalization only
     - 41.9 ps on the estimate at the tree, 56.5 ps after the repairs: the
       repairs had moved the root buffer 21 um
     - fix moved earlier
   * - ``b``
     - tree cells fixed (FIRM) from the built tree on, before the repairs
     - 53.27 ps, 5 pins over; TT 41.35, FF 37.55
     - fault found: estimate low on long nets
   * - ``c``
     - and tree buffers upsized again on the global routes, aim 44 ps (51
       upsizings)
     - 43.62 ps, 0 over; TT 37.07, FF 35.28
     - taken

Run ``c`` passed sign-off's slack check (42 of 42, setup +43.9 ps, hold
+9.0 ps at FF) and electrical check (13 of 13) on its own, and the own check
read the same 43.62 ps with sign-off's SS parasitics in place of its own
extraction.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` on a clean clone of
commit 8daeb7e, into an empty build folder outside it, rebuilt the layout
(routed DEF 5266757e..., the same as run ``c``) and gave, in 125 minutes
(the exceptions audits at SS took most of the last hour):

.. code-block:: text

   SIGNOFF PASS rrg: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The own layout checks then passed (``make finish-checks``), ``clock_slew``
among them:

.. code-block:: text

   clock_slew func/SS: 23354 clock-path pins, worst 43.62 ps at clkbuf_leaf_1_u_cmp_ingress_g_beat_4__u_beat__0008_/A (limit 50.0), 0 over the limit
   clock_slew func/TT: 23354 clock-path pins, worst 37.07 ps at clkbuf_leaf_0_u_cmp_ingress_u_beat_0__0008_/A (limit 50.0), 0 over the limit
   clock_slew func/FF: 23354 clock-path pins, worst 35.28 ps at clkbuf_leaf_0_u_cmp_ingress_u_beat_0__0008_/A (limit 50.0), 0 over the limit

and the same in mode ``shift``. ``make handoff`` then wrote and read back
every view.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2
     - Release 2.3
   * - Clock-path slew at SS, worst (ps, limit 50)
     - 60.09 (24 pins over)
     - 43.62
   * - Setup, ``func`` at SS (ps)
     - +46.0
     - +43.9
   * - Hold at FF; at SS (ps)
     - +8.7; +27.2
     - +9.0; +21.4
   * - Cell area (um2, goal 14,100)
     - 13,707.9
     - 13,724.8
   * - Power at the workload (mW, goal 72.0)
     - 61.42
     - 61.44
   * - Static IR drop, worst rail
     - 8.08 mV (1.15%)
     - 7.77 mV (1.11%)
   * - Wire length (um)
     - 849,593
     - 850,297
   * - Routed instances; hold buffers; repair buffers
     - 103,140; 5,990; 27,576
     - 102,572; 5,926; 27,591
   * - Routed clock skew; insertion (ps)
     - 60.8; 330.8
     - 54.5; 323.9
   * - Trunk on M6 and M7; SLVT share
     - 98.3%; 3.0%
     - 98.2%; 2.7%

CI (``.ci/run`` on a clean checkout of 8daeb7e with an empty HOME) passed
in 1,634 s with 6 passed and 0 failed, beside the end of the sign-off run,
and in 1,742 s alone on another clean checkout of the same commit. Both are
over the 20-minute aim: in the second, the testbench of the function checks
took 1,387 s, most of it the simulator's build, with the RTL and testbench
of release 2.2, whose CI run took 1,086 s in all.
The run with ``--release`` was not made for this release.

Not checked
-----------

- Releases 1.0 to 2.1 were not checked against the clock-path limit.
- The aims of 42 and 44 ps rest on this layout's ratios between estimate
  and routed slew; another floorplan may need them measured again.

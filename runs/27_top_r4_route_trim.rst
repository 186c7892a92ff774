==========================================================================
27 Top run r4: clock branches trimmed and repair on the global routes
==========================================================================

Run r4 is the fourth top attempt at the setup, hold and slew misses of release 1.0 (runs/26).
It is a development run of the flow of commit 9cc4d18 at twelve threads, restarted from the
tree stage of the release run rel2 (``4_cts``, identical to rel2's) with rel2's engine and its
views. It ran global routing with the new hook, detailed routing and the ECO stage. The machine
was replaced before its finishing stage, hand-off views and sign-off ran, and its build folder
was lost with it. The figures below were read from its logs and timing sessions while it ran;
they are not sign-off figures, and ``signoff/pending`` keeps rel2's.

1 Cause
=======

The top's repair after the tree ran on placement parasitics only (the flow's own repair after
global routing was switched off, see the configuration's comment). The new hook's report on
rel2's tree, in a trial with the trim left out, already showed the routed misses: setup -136.2 ps, hold -48.9 ps at FF,
TNS -9.61 ns. The same session put the engines' clock pins 18.6 to 81.5 ps early against the
mean register arrival at SS on the global routes (``u_engine1`` earliest), although the tree
stage had balanced them on placement parasitics, and the south strip's registers stood 64.3 ps
early (the port skew miss of rel2).

2 Change
========

The hook after global routing (``flow/top/post_global_route.tcl``) now:

- trims the clock branches on the global routes (``flow/top/route_clock_trim.tcl``): ``BUFx12``
  cells before each engine's clock pin, up to the mean register arrival at SS less the engine
  view's midpoint insertion delay, and ``BUFx12_SL`` cells before the south strip's clock root,
  to the mean of all registers at SS and FF. It runs two passes, the first with a guessed delay
  per cell and the second with the delay that the first measured, each followed by region
  membership, detailed placement and incremental global routing;
- repairs slew and capacitance with the case analysis of ``test_mode`` lifted, then setup and
  hold on global-route parasitics, each followed by incremental global routing;
- writes the route guides again, since the flow writes them before the hook.

The trim script also renames a variable that the region script overwrote (both used ``added``).

3 Figures
=========

The trim gave the following clock-pin offsets against the target at SS (ps).

.. list-table::
   :header-rows: 1

   * - Branch
     - Before
     - After
     - Cells
   * - ``u_engine0`` / ``1`` / ``2`` / ``3``
     - -39.9 / -81.5 / -23.4 / -18.6
     - -6.2 / -2.0 / -12.3 / -7.2
     - 2 / 4 / 1 / 1
   * - ``u_engine4`` / ``5`` / ``6`` / ``7``
     - -39.7 / -44.2 / -23.4 / -18.8
     - -6.2 / +11.4 / -11.8 / -7.9
     - 2 / 3 / 1 / 1
   * - South strip, 724 registers, SS / FF
     - -64.3 / not read
     - +5.2 / -7.3
     - 4

The following table compares the top's timing at each step with rel2. The global-route rows
are the hook's own report lines (estimates on global routes); the routed rows are the first
lines of the ECO stage, on the extracted routed database.

.. list-table::
   :header-rows: 1

   * - Step
     - rel2 (commit 0c461b9)
     - r4 (commit 9cc4d18)
   * - Global routes, before repair: setup / hold / TNS / slew pins
     - -136.2 / -48.9 ps / -9.61 ns / not read (trial with the trim left out)
     - -132.4 / -28.6 ps / -6.13 ns / 512
   * - Repair on the global routes
     - not run
     - 350 slew buffers in 229 nets; setup on 104 endpoints (45 buffers, 197 resized); hold on 717 endpoints, 18 buffers
   * - Global routes, after repair
     - \-
     - -3.46 / -6.30 ps / -0.009 ns / 7
   * - Detailed routing, router violations at iteration 0 and at the end
     - 22,187 to 0
     - 22,924 to 0
   * - Routed and extracted: setup / hold / TNS / slew pins
     - -109.7 / -56.3 ps / -5.06 ns / 978
     - -60.5 / -19.8 ps / -0.74 ns / 513
   * - ECO stage
     - round dropped at the budget
     - round 1 repaired to +10.5 / +1.6 ps (estimate, 452 cells, 859 nets); routing 16,954 to 1,435 violations in attempt 1, 9,897 to 3,908 in attempt 2; round dropped at the budget

The hook took 23 minutes (hold repair 11.6 minutes) against 6.5 minutes for rel2's global
routing stage. Setup on the routed database is 49 ps better than rel2's, hold 37 ps, and the
slew count fell by half; none of them is met.

4 What remains on the routed database
=====================================

- Worst setup, -60.5 ps: ``u_dispatcher.noise_index[0]`` to ``u_dispatcher.row_index[17]``. The
  launch clock arrives at 1,027.6 ps through the split buffers of the long clock nets and the
  capture near 864 ps, and the path's wires are long. The other worst paths are the dispatcher's
  ``cfg_word`` registers and ``u_read_column3.rd_valid``. The split branches of the clock-pin
  slew script are not balanced against each other.
- Worst hold, -19.8 ps: the dispatcher's scan paths (``SI``).
- Slew: worst 479.7 ps at ``_30260_/B1``, then ``crossing_repeater_259/A``,
  ``u_engine0/mbist_start`` and the writer's merge outputs. Global routes gave 7 pins over after
  repair and the routed database 513, so the global-route parasitics understate the routed
  wires by more than the repair's margin.
- Mean clock arrival on the routed database: 938.8 ps at SS, 607.0 ps at FF.
- The ECO stage's routing among the held wires still does not converge at the top (shorts and
  end-of-line spacing on M2 and M3 beside the held wires).

5 Not run
=========

The finishing stage, the hand-off views, the top's sign-off and the project's checks did not run
on r4: the machine was replaced with its build folder before they started. Hold at TT, clock-pin
slew, port skew on the routed database and IR drop of r4 are therefore not known. A variant that
repaired hold on a static SPEF after a full route was begun and dropped before it gave a figure.

During r4 a development clone whose build folder linked to the release build made its stages
run again, because the stage stamps hold absolute paths, and it deleted the engine's ECO
results of the release build; they were restored from run rel1's identical build. Development
builds since hold a copy of the engine instead of a link.

The release run of commit 9cc4d18 from an empty build (rel3) started in the session that
recorded this run and did not finish before the session's end; section 6 gives how far it came.

6 Run rel3 up to detailed routing
=================================

Run rel3 is ``make signoff THREADS=12`` on a clean clone of commit 9cc4d18 with an empty
``build/``, started at 14:14. It shared the machine with a CI trial for its first 16 minutes.
It was stopped in the top's detailed routing at the end of the session, so it is not a release
run and gives no top sign-off. Its engine repeated rel2's ECO line and sign-off::

  [INFO FLW-0997] ECO done at 13.2 min with round 1: setup 9.45, hold 2.35, was -35.56 and 1.53
  SIGNOFF PASS mctf_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its top, from synthesis on rel3's engine views, repeated r4's hook to the last figure, so the
flow gives r4's global routes from an empty build::

  [INFO FLW-0906] u_engine1: -81.5 ps at the slow corner, 4 trim cells, -2.0 ps after them
  [INFO FLW-0906] south_clock_root: -64.3 ps at the slow corner, 4 trim cells, +5.2 ps after them
  [INFO FLW-0907] south strip of 724 registers at +5.2 ps and -7.3 ps of the mean at the slow and fast corners
  [INFO FLW-0903] global routes before repair: setup -132.38, hold -28.58, setup tns -6129.76, 512 slew and 0 capacitance violations
  [INFO RSZ-0038] Inserted 350 buffers in 229 nets.
  [INFO RSZ-0094] Found 104 endpoints with setup violations.
  [INFO RSZ-0046] Found 717 endpoints with hold violations.
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  [INFO RSZ-0032] Inserted 18 hold buffers.
  [INFO FLW-0903] global routes after repair: setup -3.46, hold -6.30, setup tns -8.77, 7 slew and 0 capacitance violations

Hold repair on the global routes inserted 18 buffers for 717 endpoints and stopped short of its
margin (RSZ-0064); why it stops there was not diagnosed and stays open.

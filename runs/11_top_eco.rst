=================================================
11 Top constraint fixes and the ECO stage (trial)
=================================================

The full sign-off of run top-branch (runs/10) left setup, hold, slew, clock slew, port skew,
two port buffers and 16 unconstrained scan outputs open at the top. This record traces each
to its cause in the worst paths, gives the constraint and view changes that were measured on
the same routed database, and describes the ECO stage (``flow/top/eco.tcl``,
``flow/top/eco_route.tcl``), whose routing did not complete in this run.

Causes
======

The worst paths of the sign-off reports, with parasitics extracted in an OpenROAD session that
reproduced sign-off's hold figure (-74.46 ps), give these causes:

- Setup from ``scan_in`` into the engines (-318.7 ps). Sign-off's functional mode timed the
  scan inputs with the AXI budget, although ``scan_en`` is held at 0 there and they reach only
  deselected SI pins. The flow's own SDC already dropped that setup check.
- Setup into the far engines (-227.8 ps at ``u_engine7/rd_data[91]``). The read broadcast leaves
  ``u_reader.rd_data`` at 1.03 ns and needs 745 ps of wire and six repeaters to reach engine 7,
  against 516 ps between the register and the engine pin.
- Hold at the spine registers behind the engines' outputs (-74.5 ps at FF). The tree puts the
  engines' registers at the top registers' mean arrival, so an engine output that goes straight
  to a spine register arrives before its capture edge at FF.
- Port skew (135 ps) and the AXI read-data inputs. The south strip's registers hang from a
  level-3 tree buffer in the spine through ``wire6988``, 142 ps of wire across the lower engine
  row, and arrive at 1.10 to 1.19 ns against a mean of 0.99 ns. The hold repair then put up to
  eleven ``BUFx2`` (about 550 ps at SS) on each ``axi_rdata`` bit, which is why the same inputs
  also miss setup by up to 146 ps.
- Clock slew (264 ps at TT on 18 pins). ``u_dispatcher.row_index[1]`` hangs on a level-3 net of
  about 100 um with eight leaf buffers, and 17 registers of ``u_reader`` and ``u_noise_table``
  stand on three long leaf nets.
- Shift-mode removal (-171.9 ps) and hold (-206.1 ps) from ``rst_n`` and ``presetn``. The
  synchronizers' own reset pins kept their removal check in ``shift``, and the bypassed
  ``presetn`` reaches the first stage of the synchronizer that carries the pclk reset state into
  clk, where it crosses clocks.
- The 16 unconstrained ``scan_out`` ports. The engine views were written with ``test_mode`` held
  at 0, so ``scan_out`` was constant and had no arc.

Constraint and view changes
===========================

The functional SDC now drops setup from ``scan_in``, with its reason, and the top bench steps
``scan_in`` through an 18-bit LFSR on every clock and asserts that ``scan_en`` is 0 whenever it
changes. With ``scan_en`` held at 1 the assertion fires at once:

.. code-block:: text

   BENCH ERROR cycle 41 time 36.815 ns: scan_in: scan_in changed with scan_en 1

The netlist runs of the bench (``gatesim``) check every output against the model with
``scan_in`` moving, but they have not been run since this change. The shift SDC drops the
removal check on the synchronizers' reset pins and treats ``presetn`` into clk as a crossing,
with its setup check kept as the bound. The engine views are written with ``test_mode`` free,
which adds the ``scan_out`` arcs and leaves every other arc unchanged.

The timing checks of ``signoff run`` (lock, corners, parasitics, slack, clocks, electrical,
sdc, constrained, exceptions) were run again on the database of run top-branch with these
files:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (runs/10)
     - After
   * - Setup, func SS
     - -318.7 ps, 608 endpoints, TNS -37.3 ns
     - -227.8 ps, 594 endpoints, TNS -34.9 ns
   * - Setup, func TT and FF
     - -141.0 ps and -32.6 ps
     - -3.1 ps and met
   * - Removal, shift
     - -171.9 ps, 4 endpoints
     - met
   * - Hold, shift SS
     - -206.1 ps, 190 endpoints
     - -54.5 ps, 189 endpoints (engine outputs, as in func)
   * - Unconstrained endpoints
     - 16 in each mode
     - 0
   * - Exceptions, sdc
     - pass
     - pass

Hold at FF (-74.5 ps), slew, clock slew, port skew and the two port buffers are unchanged,
because they need changes to the layout. Flat timing (``make flat-timing``) read the same
netlists and parasitics with the new constraints:

.. list-table::
   :header-rows: 1

   * - Session
     - Before (runs/10)
     - After
   * - ``func`` slow, setup
     - -220.5 ps, 1,802 endpoints
     - -214.3 ps, 1,794 endpoints, TNS -90.2 ns
   * - ``func`` fast, hold
     - -176.8 ps, 996 endpoints
     - -176.8 ps, 996 endpoints
   * - ``shift`` slow, hold
     - -294.0 ps
     - -119.6 ps, 125 endpoints
   * - ``shift`` fast, hold
     - -248.9 ps
     - -175.3 ps, 374 endpoints

Every session still fails. In flat timing the engines' own registers count towards the mean
clock arrival, so the AXI read-data inputs' hold (-176.8 ps at FF) is judged against a
different reference than in sign-off, which reads the engines as views.

ECO stage
=========

``flow/top/eco.tcl`` reads the routed top, extracts it, reads the flow's SDC, and then:

1. delays each engine's clock by one ``BUFx12`` at a time while its input setup slack trails
   its output setup slack by more than two steps and its input hold and output setup keep
   65 ps. Pins on the engine's one combinational arc (``rst_n`` to ``row_ready``) are left out,
   because the first trial stopped engines 3, 4, 5 and 7 on that path's slack.
2. moves late clock gates and leaf buffers up the tree with ``gated_clock_balance.tcl`` and a
   reach of 250 um, so that the south strip's leaves can reach the early nets at its side.
3. gives each group of register clock pins over 55 ps of slew a ``BUFx12`` of its own.
4. buffers ``scan_out[16]`` and ``scan_out[17]``.
5. releases the held crossing wires and runs ``repair_design``, setup repair and hold repair.

The session reported these figures on the old wires, with no parasitics on the nets that it
created, so they are estimates:

.. code-block:: text

   worst slack max -227.82          (before the edits)
   worst slack min -74.46
   [INFO FLW-0970] u_engine0: 4 clock delay buffers, input setup -54.5 ps, ...
   [INFO FLW-0970] u_engine7: 9 clock delay buffers, input setup -42.2 ps, input hold 116.5 ps, output setup 50.6 ps
   [INFO FLW-0958] 24 of 155 clock gates moved up the tree, register mean 1049.7 ps
   [INFO FLW-0979] 7 clock nets with register pins over 55 ps of slew buffered
   [INFO RSZ-0038] Inserted 1195 buffers in 931 nets.
   [INFO RSZ-0032] Inserted 3318 hold buffers.
   worst slack max -90.03           (after the repairs)
   worst slack min 10.02
   tns max -635.76

The engines took 4 to 9 delay buffers each. ``flow/top/eco_route.tcl`` then legalizes and
routes. Four trials of this part failed or were stopped:

.. list-table::
   :header-rows: 1

   * - Trial
     - What happened
     - Change that followed
   * - Legalization with every unchanged cell locked
     - ``[ERROR DPL-0017] cannot place instance hold7319``. The south strip's region was 74% full
       before the ECO and 85% after it.
     - A region over 80% full gets a box on either side, and cells may move 150 um along the
       strip's rows.
   * - ``global_route -end_incremental`` after 15,529 nets lost their wires
     - Still in maze routing after 37 minutes, stopped
     - Full global routing
   * - Full global routing over the kept wires
     - The kept wires counted as blockages while their nets were routed again (M2 resources
       3,753,126 against 4,295,793 in run top-branch), and overflow remained after 22 of 30
       extra iterations in 37 minutes. Stopped.
     - Every signal wire is removed, and the top is routed afresh.
   * - Routing afresh
     - Global routing had reached 26 of its 30 extra iterations after 90 minutes, against 9 in
       under 8 minutes for run top-branch, and was stopped. The 4,581 buffers of the ECO, most
       of them hold buffers in the crowded spine and the lower-row channels, keep it from
       clearing the overflow.
     - The same edits moved into the clock-tree stage (runs/14)

Sign-off therefore still reads run top-branch, and ``make signoff`` finishes the base variant.
``make top-eco`` and ``make top-eco-finish`` build the eco variant. The repaired database
before routing is ``5_4_eco_repaired.odb`` of the eco variant.

Not checked
===========

The ECO's figures above come from its own session, before routing, and none of its edits has
been extracted or signed off. The gate-level bench runs with the moving ``scan_in``, DRC, LVS
and IR were not run again. The engines' clock delays shift their internal register arrivals
against the top's registers. Flat timing and the top-level timing both read the engines'
views, and neither has judged the delayed engines.

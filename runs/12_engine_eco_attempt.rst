===========================
12 Engine ECO, second trial
===========================

A second ECO trial on the routed engine of runs/07 tried to clear four of the engine's open
items on its routed database: the unbuffered ``test_mode`` net to the 35 clock gates (0.689 ns
of slew at SS against 0.32 ns), the unbuffered ``scan_out`` ports, -6.7 ps of setup on four
write-data pins of ``u_band_even`` and 65.2 ps of clock slew on four register pins. It followed
the ECO recipe of the sign-off notes: extraction in the session, ``remove_fillers``,
``global_route -start_incremental``, the edits, ``detailed_placement`` with unchanged cells
locked, ``odb::dbWire_destroy`` on the changed nets, ``global_route -end_incremental`` and
``detailed_route`` on four threads. The script is not part of the flow.

Edits
=====

The edits changed 19 cells and 37 nets, and were timed only before routing:

- a ``BUFx4`` at the ``test_mode`` port and ``repair_design`` with ``test_mode`` released, which
  added 3 buffers on 2 nets, and 11 buffers on 10 nets from ``repair_design`` on the extracted
  parasitics with a 20% slew margin
- ``BUFx4`` port buffers on ``scan_out[0]`` and ``scan_out[1]``
- ``clkbuf_leaf_66_clk_regs`` sized from ``BUFx12`` to ``BUFx24``, which took its worst register
  clock pin from 75.7 to 64.5 ps at SS, and a ``BUFx12`` in front of the clock pin of
  ``beat_data[63]``, which hangs on the landing clock's trunk net
- one pin swap from ``repair_timing -setup``, which took the four write-data pins from -6.7 ps
  to +9.1 ps on the pre-route parasitics

Routing
=======

Detailed routing did not converge, and both trials were stopped. The router rerouted the whole
engine rather than the 35 changed nets:

.. list-table::
   :header-rows: 1

   * - Trial
     - Guides read
     - Violations at 30% of iteration 0
     - Stopped after
   * - Recipe as written
     - 467,628
     - 704,058
     - 29 min 53 s
   * - Guides cleared for the untouched nets
     - 2,648
     - 704,037
     - 30 min 54 s

A diagnostic session with no edit at all (the routed database read back, ``remove_fillers``,
one iteration of ``detailed_route``) found the same pin access as the engine's own route and
then stopped on a net that no edit touches:

.. code-block:: text

   [ERROR DRT-1231] Pin u_writeback.state\[4\]$_DFF_P_/SE does not have access point

So the routed engine, read back into a fresh session, stops the router before any ECO edit.
The sign-off notes report the same error on untouched nets, and clear it by destroying those
nets' wires and routing again. That handler has not been tried here.

Result
======

No engine ECO database, GDS or view came out of this trial, and the engine's sign-off figures of
runs/07 stand. The four items stay open in ``signoff/pending``. The one change kept is in
``flow/engine/abstract.tcl``: the views are written with ``test_mode`` free. On the base
database this adds six arcs at each corner (``clk`` and ``test_mode`` to each ``scan_out``
pin, and the setup and hold checks of ``test_mode``), and leaves the 801 existing arcs
unchanged bit for bit. At SS, ``clk`` to ``scan_out[0]`` reads 543 to 777 ps.

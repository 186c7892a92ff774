====
Runs
====

1 Table of runs
===============

The following table lists every flow run that decided something. Slack is at the slow corner
(SS 0.63 V 100 C, 5% derate, 30 ps setup uncertainty) unless the stage column says otherwise,
and area is standard-cell area without fill, taps or decap. A dash means that the stage did not
produce the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record

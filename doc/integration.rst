==============================
Barchan-MCTF integration notes
==============================

1 Block
=======

Barchan-MCTF is the motion-compensated temporal filter of the ISP. It is delivered as one hard
macro, ``mctf_top``, which holds eight copies of the hardened partition ``mctf_engine``. It reads
and writes its frames in DRAM through two AXI4 masters on the camera NoC, is configured over APB,
and is tested through scan and a JTAG TAP. It is built in ASAP7 for 1.1 GHz, and its outline,
fixed at RTL freeze, is 471.16 x 564.96 um.

The design is not signed off. RTL freeze is declared and the outline is fixed. Both levels have
been routed to GDS and run through sign-off once in full, with items still open (section 9).

2 Ports by edge
===============

All ports are on the west and south edges. The following table gives them by edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer
   * - South
     - ``axi_ar*``, ``axi_r*``, ``axi_aw*``, ``axi_w*``, ``axi_b*``
     - 528
     - M5
   * - South, centre
     - ``clk``, ``rst_n``
     - 2
     - M5
   * - West
     - ``pclk``, ``presetn``, ``apb_*``, ``irq``
     - 84
     - M4
   * - West
     - ``jtag_tck``, ``jtag_tms``, ``jtag_tdi``, ``jtag_tdo``, ``jtag_trst_n``
     - 5
     - M4
   * - West
     - ``scan_en``, ``test_mode``, ``scan_in[17:0]``, ``scan_out[17:0]``
     - 38
     - M4

The north and east edges have no pins. Every port and register is specified in the interface
specification. The AXI input budget is 360 ps and the output budget 400 ps, and the APB and
``irq`` budgets are 2.2 ns each way, all against the mean clock arrival at the port registers. The
JTAG ports are budgeted 8 ns of the 20 ns period, and in ``shift`` every port gets 3 ns of 10 ns.

3 Clocks and resets
===================

The block has three clocks with no phase relation between them. The following table gives their
periods.

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Scan shift
     - Reset
   * - ``clk``
     - 0.909 ns (1.1 GHz)
     - 10 ns
     - ``rst_n``
   * - ``pclk``
     - 5 ns (200 MHz)
     - 10 ns
     - ``presetn``
   * - ``jtag_tck``
     - 20 ns (50 MHz)
     - 20 ns
     - ``jtag_trst_n``

``pclk`` must run at no less than one eighth of the ``clk`` frequency (137.5 MHz at 1.1 GHz),
because the ``clk`` reset level is stretched only 32 ``clk`` cycles.

Port budgets count from the mean clock arrival at the block's port registers, so the chip's clock
tree may treat each clock pin as ideal. Inside the block ``clk`` reaches the top's registers at
about 909 ps at SS (the mean at the port registers in the sign-off of the release run rel7), and each
engine's view carries its own insertion delay as clock-tree paths of 353 and 423 ps at SS (run
rel1).

Each reset is active low and may be asserted and released at any time and in any order, because
the block synchronizes the release in its own domain. The ``pclk`` logic and the TAP act from the
third rising edge of their clock after the pin rises, and the ``clk`` logic from the fourth (the
engines from the sixth), so the clock must run for the release to act. ``jtag_trst_n`` acts
without ``jtag_tck``. It must be held low through power-up when the test clock is stopped,
because the TAP's BIST request powers up at an unknown value and only ``jtag_trst_n`` clears it
without a clock. With the test clock running, five ``jtag_tck`` cycles with ``jtag_tms`` high
(Test-Logic-Reset) clear it as well. The effect of each reset alone is given in the
specification.

``rst_n`` is also ARESETn of both AXI interfaces (section 4). ``presetn`` should be the reset of
the APB bridge that drives the block.

In functional use ``test_mode`` and ``scan_en`` are tied to 0, and ``scan_out`` then stays 0. In
scan shift both are 1, and the tester drives ``clk`` and ``pclk`` at 100 MHz. The block has 18
chains, two in each engine and two of the top's own.

4 AXI obligations
=================

The block's two masters are a 256-bit read master and a 128-bit write master, each with a 40-bit
address and a 4-bit ID that carries the engine number (0 to 7). The chip must meet the following
obligations.

- ``rst_n`` is ARESETn of both interfaces, so the interconnect port must be reset with it. No
  transaction survives a reset on either side.
- The interconnect must accept 128 outstanding reads from this master, 16 on each of the eight
  IDs, and 64 outstanding writes.
- A frame of 1024 x 48 pixels (8 blocks by 3 block rows a stripe) with motion of up to 96 pixels
  horizontally and 32 vertically, uniform pans and motion by region alike, holds the block rate
  of 2,048 cycles a block up to a DRAM read latency of about 480 ``clk`` cycles (436 ns), from
  AR handshake to last R beat. From about 496 cycles on, some frames of that size and motion
  range take more. The sustained workload's own frame holds it up to about 620 cycles, a figure
  of that one content (specification, section 4.3). Shorter frames and frames with more fetches
  a block reach 2,048 cycles a block at a lower latency.
- The 64 outstanding writes cover a write-response latency of about 630 cycles at 2,048 cycles a
  block. At 512 cycles about 52 write bursts are in flight.
- No burst crosses a 4 KB boundary. The read master splits a request that would, and no write
  burst can. Plane base addresses are 4 KB aligned.
- Read data of different IDs may interleave, but the beats of one ID must return in order.
- The output planes must not overlap the input planes.

The masters make no exclusive access. SLVERR and DECERR are reported in the block's status and do
not stop a frame.

5 Keep-out and bump
===================

A keep-out of 50 x 50 um is reserved for the ISP's thermal sensor and process monitor. It is
centred a third of the way in from the west edge and halfway up, which on this outline is
(157.05, 282.48) um from the south-west corner, spanning x = 132.05 to 182.05 um and
y = 257.48 to 307.48 um.
It holds no cells and no routing below M8. The bump site over its centre feeds the monitor and is
not connected to the block's supply. The chip's monitor wiring may use M8 and M9 there, where the
block's grid also runs.

6 Supplies
==========

The block has one supply, VDD, with ground VSS. It is signed off for timing at SS 0.63 V 100 C and
FF 0.77 V 0 C, and for power and IR drop at TT 0.70 V. Supply enters from VDD and VSS bumps on a
50 um grid over the whole outline, alternating and aligned so that one site lies over the
keep-out's centre, and every site whose centre lies on the die is a bump. On this outline that
is 110 sites, of which 109 feed the core (54 VDD, 55 VSS).

The grid has rails on M1 and M2 and straps on M5 to M9, and it meets the bumps on M9. Its static
IR limit is 3% per rail at 1.25 times peak power, which is 2.4% at the workload's power. Of that,
0.6% is inside each engine and 1.8% is in the top, measured from the bumps, so the package's drop
is outside it. The sustained workload run gives peak activity. For IR analysis each SRAM counts
as 2 mW and each ``fakeram_256x128`` as 3 mW, 16 mW an engine and 128 mW in all.

The following table gives the supply figures that sign-off and the project's check of the eight
engine placements measured.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Engine power at the workload, TT
     - 47.8 mW
     - rel1 engine sign-off
   * - Engine static IR drop at the workload, from its pins
     - VDD 2.2 mV (0.32%), VSS 2.1 mV (0.30%)
     - rel1 engine sign-off
   * - Block power at the workload, TT
     - 394.0 mW
     - rel7 top sign-off
   * - Top static IR drop at the workload, from the bumps
     - VDD 8.15 mV (1.16%), VSS 5.67 mV (0.81%), within the 1.8% share
     - rel7 top sign-off
   * - Worst engine placement at 1.25 times peak, top and engine drops added
     - ``u_engine5`` VDD 9.01 mV (1.43%), ``u_engine6`` VSS 7.60 mV (1.21%), against 3% of 0.63 V
       (18.9 mV)
     - ir-placements on run rel7 (runs/33)

The IR maps at 1.25 times peak are ``runs/ir_engine_VDD.png``, ``runs/ir_engine_VSS.png``,
``runs/ir_top_VDD.png`` and ``runs/ir_top_VSS.png``, drawn by ``make ir-placements`` on the release
run rel7.

7 Test interface
================

Every flop except the TAP's and the reset synchronizers' is on one of 18 scan chains. In shift
mode ``test_mode`` and ``scan_en`` are 1 and the tester drives ``clk`` and ``pclk`` at 100 MHz.
``scan_out`` is held at 0 while ``test_mode`` is 0. The following table gives the chains.

.. list-table::
   :header-rows: 1

   * - Chain
     - Ports
     - Clock
     - Length
   * - Engine e (0 to 7), chain 0
     - ``scan_in[2e]``, ``scan_out[2e]``
     - ``clk``
     - 3,170, non-inverting
   * - Engine e (0 to 7), chain 1
     - ``scan_in[2e+1]``, ``scan_out[2e+1]``
     - ``clk``
     - 3,169, inverting
   * - Top, chain 16
     - ``scan_in[16]``, ``scan_out[16]``
     - ``clk``
     - 5,152, non-inverting (flow count, not traced on a netlist)
   * - Top, chain 17
     - ``scan_in[17]``, ``scan_out[17]``
     - ``pclk``
     - 1,360, non-inverting

Memory BIST runs March C- on all 56 SRAMs at once. It is started through the TAP: load
MBIST_START (1000), shift a 1 and pass Update-DR, then read MBIST_STATUS (1001), whose bit 0 is
done and bit 1 is fail. A run takes about 2,560 ``clk`` cycles and waits until the dispatcher is
idle and no AXI transaction is outstanding. APB shows only that a run is busy (STATUS.BIST_BUSY),
and no register names the failing engine or SRAM. IDCODE (0001) reads 0x1A5C7001, and every code
not listed in the interface specification (section 5) selects BYPASS. On the final netlists of
runs engine-route and top-branch, BIST passed over every word of the 56 SRAMs, reported a stuck
cell in a simulation model as a fail, and the TAP passed every instruction with ``jtag_trst_n``
low and ``jtag_tck`` stopped through power-up (runs/15).

8 Hand-off views
================

``make views`` writes the hand-off views of both levels from their final databases into
``build/views/mctf_engine`` and ``build/views/mctf_top``, and ``make signoff`` builds them before
it runs sign-off. Each file name begins with the level's name, shown as ``LEVEL`` below. The
target fails if any of the 24 files is missing or empty. The following table gives each view with
the corner and mode that it represents and the way it is made.

.. list-table::
   :header-rows: 1

   * - File
     - Corner
     - Mode
     - Made by
   * - ``LEVEL.gds``
     - all
     - all
     - copy of the flow's final GDS (the top's holds the engine's layout)
   * - ``LEVEL.lef``
     - all
     - all
     - ``write_abstract_lef -bloat_occupied_layers`` in the SS Liberty session
   * - ``LEVEL_slow.lib``
     - SS, 0.63 V, 100 C
     - ``func`` with ``test_mode`` and ``scan_en`` free
     - ``write_timing_model`` on the extracted layout, in a session of its own corner
   * - ``LEVEL_typical.lib``
     - TT, 0.70 V, 25 C
     - as above
     - as above
   * - ``LEVEL_fast.lib``
     - FF, 0.77 V, 0 C
     - as above
     - as above
   * - ``LEVEL.v``
     - all
     - all
     - ``write_verilog`` without fill, tap and other physical-only cells
   * - ``LEVEL_physical.v``
     - all
     - all
     - ``write_verilog -include_pwr_gnd`` with every cell and the VDD and VSS connections
   * - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - SS, TT, FF
     - all
     - ``extract_parasitics`` with the platform's extraction rules
   * - ``LEVEL_func.sdc``
     - all
     - ``func``
     - ``write_sdc`` after reading the mode's committed SDC files
   * - ``LEVEL_shift.sdc``
     - all
     - ``shift``
     - as above

Each Liberty view is written in a session that holds only its own corner's libraries, because
with several corners loaded the fast view took the slow corner's clock-to-output and hid hold
misses at the next level. The engine's views are the ones that the top's flow reads, and the
top's views read the engine's views of the same corner. The views are written from each level's
functional constraints without its port drivers and loads. ``write_timing_model`` would count
the clock port's driving cell into every arc, and a load set after the parasitics are read
stays in the output nets, while the next level drives and loads these pins with its own cells
and wires. ``test_mode`` is left free, so the views keep the arcs from ``clk`` and ``test_mode``
to ``scan_out`` that shift mode needs. No derate is written into the views, so the next level
applies its own.

The top's functional constraints drop the setup check of ``scan_in`` and the hold check of
``rst_n`` and ``presetn``, so its views have only hold arcs on the first and only setup arcs on
the others. The 32 port bits that the design holds constant or never reads carry no arcs, for
example the low bits of ``axi_araddr`` and ``axi_awaddr``, whose bursts start on a beat.

ASAP7 has one set of extraction rules, so the three SPEF files of a level hold one extraction.
It equals the parasitics that sign-off extracts. The SDC files are written back from a session
that read the mode's SDC files, as the sign-off configurations list them, on the routed level with
its SS parasitics. Their variables and the mean-arrival reference pins are resolved, so they need
none of the project's scripts, and the reference pin is the register nearest the mean clock
arrival at SS. The reasons for the exceptions stand in the committed SDC files only. Timed at SS
on the same layout, each written SDC gave the same worst slack and total negative slack, setup and
hold, as the committed files of its mode.

The top's LEF is 41 MB, because its VDD and VSS pins carry the grid's shapes and vias. On
the routed databases that the last full sign-off runs read, ``make views THREADS=2`` took 20
minutes, from 75 to 164 seconds a session. The power grid scripts and the IR maps at 1.25 times
peak power are handed over with the views.

9 Open items
============

The design is not signed off. The following items are open, and the README and the sign-off
configuration's open items give each with its figure.

- The engine is signed off (SIGNOFF PASS) with the same figures in every release run since rel1,
  the latest rel7 (runs/33), and the views (section 8) carry it.
- The top of the release run rel7 misses setup by 6.3 ps at SS on 2 endpoints, slew on 104 pins
  (worst 0.503 ns against 0.32 ns) and clock-pin slew (83.9 ps at TT against 60 ps). Its hold is
  met at every corner in both modes, and its port skew is within the limit.
- Flat timing across both levels fails on the release run rel7, with setup -61.4 ps at SS on 183
  endpoints, while hold passes at SS and FF in both modes. Its setup into the engines is worse than the sign-off on the engine's
  views, worst from ``u_dispatcher.cfg_address[3]`` into ``u_engine7``. Each input pin of the
  engine's Liberty view has one setup value, whatever the slew at the pin, so a top that drives an
  engine input slowly is timed optimistically on the views. Integration should time across the
  engines flat, with both levels' SPEF.
- The IR checks hold each engine's M6 straps at the supply, so the drop along them over the
  SRAM columns is counted by neither level (specification, section 8).
- The engine is about 1.9 times the requirements' estimate of cells, so it is 108 um wide
  instead of the planned 85 um (specification, section 7.1).

Yarra-TCM integration notes
===========================

Yarra-TCM is one slice of the transcoding mapper of a 500G OTN muxponder,
delivered as a flat hard block in ASAP7 that runs at 1.0 GHz. It carries five
40GBASE-R clients each way between the client PCS on its west edge and the
ODU framer on its east edge, and it is configured and read over a 32-bit APB
on its north edge. The ports, the line format and the register map are given
in the Yarra-TCM interface. This note gives what you need to place the block
in the chip, power it, clock it, time its ports and test it.

Revisions
---------

Two revisions are delivered, and they share the outline, the pins, the clock
tree and the power grid.

.. list-table::
   :header-rows: 1

   * - revision
     - what it is
     - built by
   * - base
     - the frozen RTL in ``rtl/`` and its layout; a unit whose flag parity
       fails becomes two error groups
     - ``make gds views`` (``build/yarra_tcm/``)
   * - ECO
     - the base layout with one functional change on the receive read path:
       a single flag error that exactly one reading explains is corrected and
       counted in receive counter slot 3 (Yarra-TCM specification, ECO
       revision); the RTL change is ``eco/rtl.patch`` and the layout change
       ``flow/eco.tcl``
     - ``make eco eco-gds eco-views`` (``build/yarra_tcm_eco/``)

The ECO revision changes no port and no register address. Receive slot 3
reads zero in the base revision and counts corrections in the ECO revision.

Views
-----

``make views`` writes the hand-off views of the base under
``build/yarra_tcm/``, from committed files only:

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``6_final.gds`` (cells as instances of the kit's GDS)
   * - abstract
     - ``yarra_tcm.lef``
   * - timing models
     - ``yarra_tcm_ss.lib`` and ``yarra_tcm_ff.lib``, each written in a
       session with only its own corner loaded, from an SDC without a driving
       cell on the clock ports
   * - netlists
     - ``6_final.v`` (without fill) and ``6_final_pg.v`` (with supplies)
   * - parasitics
     - ``yarra_tcm_ss.spef`` and ``yarra_tcm_ff.spef``; the kit has one
       extraction rule set, so both hold the same extraction
       (``6_final.spef``)
   * - constraints
     - ``yarra_tcm_func.sdc`` and ``yarra_tcm_shift.sdc``, each mode's
       constraints as resolved on the finished block, with the port budgets
       as plain values; ``constraints/func.sdc`` and
       ``constraints/shift.sdc`` are their sources, and need the sign-off
       installation's SDC procedures

The ECO revision's views have the same names under ``build/yarra_tcm_eco/``.

Outline and pins
----------------

The die is 313.200 x 195.750 um (61,308.9 um2), with the core 2.16 um inside
each edge. Signals use M1 to M7, and M8 and M9 carry only power, so you can
route the top level over the block on M8 and above only where its own straps
leave room.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - layers
   * - ``client_tx_*``
     - west, upper half
     - M4, M6
   * - ``client_rx_*``
     - west, lower half
     - M4, M6
   * - ``line_tx_*``
     - east, upper half
     - M4, M6
   * - ``line_rx_*``
     - east, lower half
     - M4, M6
   * - ``core_clk``
     - north, at the middle of the edge
     - M7
   * - ``apb_*``, ``apb_clk``, ``apb_rst_n``
     - north, above the APB slave, just west of the middle
     - M5, M7
   * - ``core_rst_n``, ``test_mode``, ``scan_en``, ``rate_*``
     - north, east of the middle
     - M5, M7
   * - ``scan_in[*]``, ``scan_out[*]``
     - north, west and east thirds
     - M5, M7

The LEF abstract gives every pin's exact shape. Place the client PCS against
the west edge and the framer against the east edge, because the port budgets
below leave little time for wire outside the block.

Power
-----

The block's supply pins are its M9 straps, 1.6 um wide on a 21.6 um pitch,
VDD and VSS alternating, over the whole die. Connect them from the chip's
grid with vias on every strap that your top-level M9 or above crosses. The
block draws about 142 mW at the typical corner on its workload (the
sign-off's figure on run 21, the layout handed over; SRAMs included with 6 mW
for each 256x128 and 1 mW for each 32x46 macro on top of their Liberty
power).

The static IR drop inside the block must stay within 2% of the supply per
rail at the typical corner, measured from the M9 straps. The chip's grid
above the straps has its own share of the drop, so budget the total at the
chip level from both. The first routed layout dropped 2.66% on VDD at the
transmit counter macro, and the grid over both counter macros was
strengthened since (Yarra-TCM specification, Floorplan and clocking).
Run 21 passes the 2% limit on both rails in both revisions: 1.38% on VDD and 1.42% on VSS at the counter macros.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - relation
   * - ``core_clk``
     - 1.0 ns
     - drives everything but the APB slave; shared with the PCS and the
       framer, which must be balanced with it
   * - ``apb_clk``
     - 10 ns
     - asynchronous to ``core_clk``; the crossing is a four-phase handshake
       inside the block
   * - scan shift
     - 10 ns on both clocks
     - ``scan_en`` high, ``test_mode`` high

The block's clock tree starts at the ``core_clk`` pin, so the insertion delay
from that pin to the registers is the latency that the chip's tree must
balance against the PCS and the framer. Its limit is 350 ps at SS, with 80 ps
of skew over all registers and the ten SRAM clock pins. Take the figures for
balancing from the timing model of each corner (``yarra_tcm_ss.lib``,
``yarra_tcm_ff.lib``) or from ``make clock-report`` on the final database,
which gives the earliest, latest and mean arrival at SS, TT and FF. On
run 21, the layout handed over (extracted), the ``core_clk`` registers
read:

.. list-table::
   :header-rows: 1

   * - corner
     - earliest
     - mean
     - latest
   * - SS
     - 260.4 ps
     - 293.3 ps
     - 351.7 ps
   * - TT
     - 203.8 ps
     - 234.3 ps
     - 294.5 ps
   * - FF
     - 174.2 ps
     - 204.0 ps
     - 266.9 ps

The latest sinks miss the 350 ps and 80 ps limits (the block is not signed
off; the README lists the miss), so balance against the mean and allow for
the spread. The ten SRAM clock pins lie within the window at every
corner.

Port timing
-----------

Every port budget counts from the mean clock arrival at the block's
registers. A register sits behind each client and line port.

.. list-table::
   :header-rows: 1

   * - interface
     - budget outside the block
     - inside the block
   * - client ports (``client_tx_*``, ``client_rx_*``)
     - 400 ps
     - 570 ps, less OCV
   * - line ports (``line_tx_*``, ``line_rx_*``)
     - 500 ps
     - 470 ps
   * - ``rate_*``, scan and test controls
     - 400 ps
     - the rest of the period
   * - APB
     - 4.5 ns of the 10 ns ``apb_clk`` period
     - the rest of the period

The SDC of each mode states these budgets with 5% on-chip variation, 30 ps
of setup and 8 ps of hold uncertainty, a BUFx4 driving each input and 5 fF on
each output. The framer's slot request (``line_tx_req*``) is registered before
the block's per-channel loop uses it. ``line_tx_ready`` and ``client_tx_ready``
rise together after a core reset. Each comes from a register beside its own
pin (the layout keeps a copy of the ready register by the east edge).

Resets
------

``core_rst_n`` and ``apb_rst_n`` are active low, asserted asynchronously and
released synchronously inside the block, each through its own synchronizer.
Hold each one low for at least 60 ns with both clocks running. A core reset
alone clears the datapaths, pointers and counters and then runs a 32-cycle
clear sweep of the counter macros, while APB accesses end with
``apb_pslverr``. An APB reset alone aborts the access in flight and leaves the
core running. The Yarra-TCM interface gives the behaviour at each port.

Test
----

Every flop but those of the reset synchronizers is a scan flop (ASAP7
``SDFH``, whose only output is inverted, so the chains invert between
stages). There are 16 chains, each from ``scan_in[n]`` to ``scan_out[n]``.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - length
   * - 0 to 14
     - ``core_clk``
     - within 5% of each other (1,810 or 1,811 flops in run 21)
   * - 15
     - ``apb_clk``
     - the APB slave's flops only

No chain changes clock, so there is no lockup latch. To shift, hold
``test_mode`` and ``scan_en`` high and clock both clocks at 10 ns. With
``test_mode`` high the reset synchronizers are bypassed from the reset pins,
and the tester holds the resets static during shift. Chains 0 to 14 are cut
again after the clock tree by clock leaf, so their order follows the layout.
``make scan-sim`` flushes a pattern through every chain of the final netlist.
The macros are not on the chains.

Estimates
---------

The 256x128 SRAM has only a typical timing view. Its delays carry 10% of
derate each way at every corner, and every path into or out of an SRAM, and
so the block's timing models where such paths reach a port, is an estimate
until the macro has views at SS and FF. The power figure takes the same view.

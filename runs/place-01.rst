place-01: first placement of the full RTL
=========================================

The whole flow ran on the full RTL with two classifier lanes: synthesis,
floorplan, macros, pins, taps, power grid, scan, global and detailed
placement, and the placed timing report in each mode. No timing repair runs
before the clock tree.

Figures
-------

=====================  ============================================
Item                   Result
=====================  ============================================
Flat synthesis         75,179 cells, 23,263 um2 with 12,545 um2 of
                       macros, 18,063 flops, 166 clock gates
Floorplan              die 286.848 x 179.280 um (1.6000:1), planned
                       utilisation 54.5%
Placed                 82,151 cells, utilisation 52.1%, SLVT 6.9%
Scan                   31 chains of 571 to 572 flops on clk, one of
                       352 on cfg_clk
func WNS / TNS         -257.3 ps / -7,578.9 ps
shift                  met
=====================  ============================================

The stall copies closed as ordinary paths: +249 ps into the worst copy and
+128 ps from a copy to its loads.

Cause
-----

The worst path ran from ``m_axi_rvalid`` into the AXI4 master's count of
outstanding bursts, with 440 ps left after the 400 ps input budget. The core
reset's fan-out into the classifier missed by 77 ps and four ``lbl_data``
outputs by 10 ps. The hierarchical synthesis beside the flat one gave 84,336
cells, far over the plan's 49,000, which led to the lane count of the next
run.

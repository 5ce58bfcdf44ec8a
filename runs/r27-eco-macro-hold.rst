r27: delay cells on macro data inputs below 30 ps
=================================================

Reason
------

r26's sign-off missed hold at FF by up to 17.6 ps on ten register-file data inputs from u_rx_front.beat_data
(runs/r26-select-copies.rst). The ECO's probes had read the worst, u_rx_ebuf.u_ebuf_ram_1 wdata_in[3], at
+25.4 ps on the first route, above the 10 ps listing margin; the ECO's slew repair then buffered its net. The
register files' hold time comes from a typical-only view, so their inputs lie furthest below SS at FF, where the
check after the slew repair does not look. Commit eb09f87 has eco_probe.tcl write every macro data input below
40 ps, marked "macro", and eco_select.py list those below 30 ps (registers stay at 10 ps); eco.tcl puts a delay
cell in front of each listed input, as before.

Run
---

The ECO and later stages of commit eb09f87 on r26's detailed route (its build copied; `make
build/flow/6_final.gds build/flow/6_final.png FLOW_THREADS=12 ROUTE_THREADS=14` reran only the ECO, the route
repair, final and GDS), beside r26's sign-off on the same machine.

.. code-block:: text

                                        r27                       r26
   hold endpoints listed                761 (331 macro inputs)    439
   ECO: setup at SS after swaps         -30.6 ps (25)             -30.6 ps (25)
   ECO: cells new, resized or moved     1,897; wires off 1,161    1,629; wires off 894 nets
                                        nets
   ECO route, 4 passes                  26,401, 2,283, 1,303, 73  26,376, 2,309, 1,154, 55
   route repair                         two attempts (DRT-1231    three attempts: 0
                                        on net3976): 0

Sign-off
--------

`signoff run signoff/fpk.toml --only corners,parasitics,slack,electrical,lvs,equiv,routing` on r27's final
layout, with r26's pending rows:

.. code-block:: text

   equiv, lvs, routing, corners, parasitics   pass
   slack   setup/func/SS  -78.93 ps  u_tx_phy_out.stage_data[181] to u_tx_phy_out.crc_state[18]; 131 of
                                     31,469 endpoints, 2.227 ns in all (r26: -103.31 ps, 176, 5.39 ns)
           hold/func/FF   -20.07 ps  u_rx_front.beat_data[65] to u_rx_ebuf.u_ebuf_ram_1 wdata_in[1]; 6 of
                                     31,371 endpoints, 0.057 ns in all (r26: -17.61 ps on 10, 0.069 ns)
           shift and capture alike; setup at TT and FF, hold at SS and TT pass
   electrical  slew over 320 ps on 57 pins at SS, 37 at TT, 37 at FF (r26: 54, 39, 37), worst
               u_rx_front.beat_data[269]/SE 0.390 ns

Worst path per mode and corner (sta.tsv, in ns):

.. code-block:: text

   func     SS  max  -0.0789  u_tx_phy_out.stage_data[181]/QN -> u_tx_phy_out.crc_state[18]/D
   func     SS  min   0.0181  fab_tx_header[71] -> u_tx_packer.entry_header[189]/D
   func     TT  max   0.0845  fab_tx_valid -> u_link_ctl.idle_count[8]/D
   func     TT  min   0.0092  u_rx_front.beat_data[65]/QN -> u_rx_ebuf.u_ebuf_ram_1.u_macro/wdata_in[1]
   func     FF  max   0.1373  fab_tx_valid -> u_link_ctl.idle_count[8]/D
   func     FF  min  -0.0201  u_rx_front.beat_data[65]/QN -> u_rx_ebuf.u_ebuf_ram_1.u_macro/wdata_in[1]
   shift    SS  max   0.2273  u_clock_reset.u_occ_lclk.u_sync_pulse/QN -> u_occ_lclk.u_pulse_gate.u_gate_cell/ENA
   shift    SS  min   0.0158  fab_tx_header[71] -> u_tx_packer.entry_header[189]/D
   shift    FF  min  -0.0201  (the path of func FF)
   capture  as func at every corner

Diagnosis
---------

The listed inputs pass: u_rx_ebuf.u_ebuf_ram_1 wdata_in[3], r26's worst, is off the list of misses. The six
that miss were not listed: the probes read them at 30 ps or more, and the ECO's slew repair then put a buffer on
each net (wdata_in[1]: wire12915, a BUFx6f, and its inverter from x1 to x2), as in r26. The check after the
repair looked at them at SS, where they read +60.3 and +61.7 ps, above its 50 ps guard; at TT they read +9.2 and
+12.2 ps and at FF -20.1 and -17.9 ps. On these register-file inputs hold at FF lies 80 ps below hold at SS, the
typical-only view of the macro setting one hold time for every corner. Commit 74c53c3 gives macro data inputs
below a new buffer a guard of 110 ps at SS and two delay cells (run r28). Setup reads 24 ps better than r26
after a route that differs only by the 322 added delay cells, in the range that each route of one placement
gives; r27 is not a fix for setup.

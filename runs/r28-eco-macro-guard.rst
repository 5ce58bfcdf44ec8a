r28: two delay cells on macro inputs below the slew repair's new buffers
========================================================================

Reason
------

r27's sign-off missed hold at FF by up to 20.1 ps on six register-file data inputs whose nets the ECO's slew
repair had buffered; the check after that repair read them at +60.3 ps at SS, above its 50 ps guard
(runs/r27-eco-macro-hold.rst). Commit 74c53c3 gives a macro data input that a new buffer drives, or that stays
on a net a new buffer splits, a guard of 110 ps at SS and two HB2xp67 delay cells (about 30 ps at FF, 80 ps at
SS); register inputs keep one cell below 50 ps.

Run
---

The ECO and later stages of commit 74c53c3 on r26's detailed route (its build copied; `make
build/flow/6_final.gds build/flow/6_final.png FLOW_THREADS=12 ROUTE_THREADS=14`), then `signoff run
signoff/fpk.toml --only corners,parasitics,slack,electrical,lvs,equiv` on the final layout.

.. code-block:: text

                                        r28                       r27
   delay cells for listed endpoints     761                       761
   delay cells below new buffers        75 (32 macro inputs with  11
                                        two each, 11 registers)
   ECO: setup at SS after swaps         -30.6 ps (25)             -30.6 ps (25)
   ECO route, 4 passes                  26,044, 2,347, 1,268, 33  26,401, 2,283, 1,303, 73
   route repair                         one attempt: 0            two attempts: 0
   equiv, lvs, corners, parasitics      pass                      pass
   setup/func/SS                        -80.17 ps, 131 endpoints, -78.93 ps, 131, 2.227 ns
                                        2.238 ns in all
   hold/func/FF                         -17.60 ps on 1 endpoint   -20.07 ps on 6, 0.057 ns
                                        (shift, capture alike)
   slew over 320 ps, SS / TT / FF       52 / 38 / 38 pins, worst  57 / 37 / 37, worst 0.390 ns
                                        u_rx_front.beat_data[269]/SE 0.405 ns

Worst path per mode and corner (sta.tsv, in ns):

.. code-block:: text

   func     SS  max  -0.0802  u_tx_phy_out.stage_data[181]/QN -> u_tx_phy_out.crc_state[18]/D
   func     SS  min   0.0161  fab_tx_header[66] -> u_tx_packer.entry_header[676]/D
   func     TT  max   0.0838  fab_tx_valid -> u_link_ctl.idle_count[8]/D
   func     TT  min   0.0128  u_rx_front.beat_data[454]/QN -> u_rx_ebuf.u_ebuf_ram_7.u_macro/wdata_in[6]
   func     FF  max   0.1374  fab_tx_valid -> u_link_ctl.idle_count[8]/D
   func     FF  min  -0.0176  u_rx_front.beat_data[454]/QN -> u_rx_ebuf.u_ebuf_ram_7.u_macro/wdata_in[6]
   shift    SS  max   0.2271  u_clock_reset.u_occ_lclk.u_sync_pulse/QN -> u_occ_lclk.u_pulse_gate.u_gate_cell/ENA
   shift    SS  min   0.0120  fab_tx_header[66] -> u_tx_packer.entry_header[676]/D
   shift    FF  min  -0.0176  (the path of func FF)
   capture  as func at every corner

Diagnosis
---------

Five of r27's six hold misses pass. The one left, u_rx_ebuf.u_ebuf_ram_7 wdata_in[6] from
u_rx_front.beat_data[454] (-17.9 ps in r27), has no new buffer on it: the register's QN drives an INVx1 that
drives the pin, with no delay cell, and neither the probes' listing (30 ps) nor the check below the slew repair's
buffers took it; what moved its hold between the probes and sign-off was not traced. Setup, slew and the rest
are as in r27, within what a route of this placement gives. No layout of this flow has had a full sign-off.

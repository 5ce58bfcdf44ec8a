r14: timing ECO on r13's routed database
========================================

The RTL of commit 0a307fe (unchanged since r11) and r13's databases up to its four-pass detailed route
(9_route.odb, flow of commit 41d64cc), followed by a new stage of commit 3a98419, ``make eco`` (flow/eco.sh),
and the final stages. The stage runs at 14 threads for the detailed route, 4 for the edit session and 1 for each
probe session.

What r13's sign-off left
------------------------

r13's partial sign-off missed setup at SS in func and capture mode by 197.8 ps on 2,380 endpoints, and shift-mode
hold by 9.3 ps on one endpoint. The worst paths (excerpts from the sign-off's SS setup report):

.. code-block:: text

   fab_tx_data[383] -> u_tx_packer.entry_data[2431]   -197.8 ps
     1.0149 v fab_tx_data[383] (in)
     1.1273 v hold14823/Y (HB4xp67_ASAP7_75t_R)    +112.4
     1.2481 v hold8736/Y (HB4xp67_ASAP7_75t_R)     +120.8
     1.2926 v input323/Y (BUFx4_ASAP7_75t_L)
     1.3558 v hold8737/Y (BUFx2_ASAP7_75t_R)
     1.5103 v hold13189/Y (HB4xp67_ASAP7_75t_R)    +154.5
   s_axi_araddr[6] -> u_csr_axi.s_axi_rdata[0]         -171.0 ps
     1.6668 v hold14235/Y (HB4xp67_ASAP7_75t_R)    +107.7
     1.8023 v hold14236/Y (HB4xp67_ASAP7_75t_R)    +104.4

Both paths carry delay cells that the flow's hold repair on global routes put there. That repair runs with the
slow and the fast corner in one session, where aclk's latency at the fast corner carries slow-corner delay up to
its gate, and where each port budget's reference register and its capture registers still had their estimated
clock arrivals. Sign-off times one corner at a time on the routed wires.

Probe
-----

flow/eco_probe.tcl opens the routed database with its own extraction (OpenRCX, the platform's rules; its worst
slack, -197.8 ps on 2,380 endpoints, equals the sign-off's) in nine sessions, one for each corner (SS, TT, FF) and
mode (func, capture, shift), and writes for each of the 4,906 cells that the hold repair inserted its setup and
hold slack through the output and its early delay. Examples:

.. code-block:: text

   cell       corner/mode  setup   hold   early delay (ps)
   hold13189  SS func      -197.8  305.5  136.5
   hold13189  FF func       125.0  125.2   62.7
   hold14823  FF func       125.0   66.4   43.9   (its buffer tree feeds five registers)
   hold14235  SS shift     4845.2  222.6   93.1
   hold14235  FF func       247.6  156.6   41.7

flow/eco_select.py takes the 973 hold cells whose output misses setup at SS (below 10 ps) in func or capture,
worst first, and removes one only if the hold slack through it and through every removed cell above or below it in
its buffer tree keeps 15 ps at every corner and in every mode after the removed cells' delays. It removed 244
(195 HB4, 24 BUFx2, 25 BUFx4; 24.6 ns of delay at SS in all) and kept 729, whose paths need their delay for hold
at FF or SS. tests/test_eco_select.py shows the choice on small tables and the script failing on a missing table,
an unparsed value and a short row. The probes found one hold miss below zero:
``u_tx_phy_out.skid_data[29]$_DFF_P_/SI`` in shift mode, -9.3 ps at SS and -5.4 ps at TT.

Edit
----

flow/eco.tcl, at SS in func mode on the extracted parasitics: the 244 cells removed (``remove_buffers``), one HB2
delay cell in front of the shift-mode hold miss, then ``repair_timing -setup`` with sizing and threshold swaps only
(no new buffers, no cloning). The removals left 1,870 endpoints below zero and -145.0 ps; the repair resized 2,744
instances (1,121 up, 1,622 to a faster flavour) and ended at -64.1 ps on 23 endpoints, as the session sees it: the
nets that the edits joined or changed have no extracted parasitics there. Only new and resized cells were free to
move in legalization (largest move 3.5 um). 905 cells changed flavour only; the kit's L, R and SL cells share one
layout (their LEF macros differ in the implant layer alone), so their wires stay. The wires of the 2,425 nets on
the 1,038 new, resized or moved cells were taken off.

The global router's incremental mode stopped at once on the routed database (GRT-0703: no segment found in the
routing that connects to the pin position), so the stage runs the global route again in full: it routes only the
nets without wires (2,426) and gives them guides.

Detailed route
--------------

flow/eco_route.tcl hands the whole database to the detailed router. With routed nets present it runs its first
three iterations in incremental mode, which routes only the nets without wires, and the later ones repair
violations where they are.

The first attempt stopped in iteration 0 with ``[ERROR DRT-1231] Pin u_tx_packer.entry_data\[987\]$_DFF_P_/SE
does not have access point``, on the scan-enable net net7458 (60 pins), which the edits did not touch. The same
error came at the same point on r13's route alone, with fresh pin access and with the stored access points
(``-no_pin_access``), and a trial with that net's wires taken off passed it. eco.sh therefore takes the net of the
pin named by DRT-1231 off and starts the route again; the second attempt passed.

Pin access took 5 minutes. The router then ran four iterations (0 to 3) at 14 threads:

.. code-block:: text

   iteration  mode          minutes  violations after
   0          incremental   11       57,716   (the 2,426 nets routed on new guides, around kept wires)
   1          incremental    8       24,811
   2          incremental    4       23,798
   3          repair        12       12,077   (r13's route alone: 25,501)

A first run with eight iterations spent over 15 minutes in iteration 4 without passing 40% of its windows, and was
stopped; the stage now ends after iteration 3. What is left sits in a few 20 um squares (die coordinates, lower
left corner; flow/10_eco.drc.rpt binned):

.. code-block:: text

   x 60-80,  y 100-120   5,289      x 80-100, y 60-80    1,706
   x 80-100, y 80-100      923      x 40-60,  y 100-120    716
   x 60-80,  y 80-100      536      x 20-40,  y 160-180    423
   most frequent: end-of-line keep-out on M2 (1,770), M4 (1,457) and M3 (1,275); shorts on M2 (1,270),
   M3 (1,248) and M4 (636); metal spacing on M3 (707)

In the worst square the cells fill 59% of the free area (68% in the square below it, from a density map of
the routed database, 20 um bins), and 62% of that cell area carries no unit's name: buffers and delay cells that
repair and the tree added. check_antennas found no violation. Fill, GDS and the routed picture
(runs/r14-routed.png) followed; utilization 53.3% (aspect 1.500) and SLVT share 16.7% of 93,726 cells.

Sign-off
--------

Two partial runs of ``signoff run signoff/fpk.toml`` on r14's GDS and database, each in its own folder:
``--only corners,parasitics,slack`` and ``--only routing,lvs,equiv``. Not run on r14: drc, electrical, clocks and
the rest; their pending rows keep r11's figures.

.. code-block:: text

   check / item        r14                                             r13 (r11 where r13 has none)
   equiv               pass, 6 of 6 (the ECO kept the function)        r11: pass
   lvs shorts          302                                             r11: 1,036
   routing             3 of 38 items pass, 12,114 router violations   r11: 3 of 42, 119,491
   setup SS            -449.6 ps, 571 endpoints, 59.79 ns              -197.8 ps, 2,380 endpoints, 89.2 ns
   setup TT            -231.2 ps, 92 endpoints                         pass
   setup FF            -105.1 ps, 17 endpoints                         pass
   hold func SS/TT/FF  -17.1 / -21.3 / -25.2 ps (10 / 10 / 33)         pass
   hold shift SS/TT/FF -21.8 / -25.8 / -29.1 ps (10 / 11 / 68)         -9.3 / -5.4 / -3.3 ps (one endpoint)
   capture             as func

Own checks on r14's layout: scan shift simulation PASS (16 chains, 14,681 flops), utilization 53.3%, SLVT 16.7%.

What the ECO mended: the fabric data inputs and the AXI inputs of r13's worst paths now pass at SS (the AXI group's
worst is +3.2 ps, s_axi_araddr[3]), and the shift-mode hold miss on scan chain 15's first flop is gone; setup at SS
misses on 571 endpoints instead of 2,380.

What it broke, from the reports:

.. code-block:: text

   setup, func SS: u_tx_packer.plan_kind[2] -> u_tx_packer.beat_data[233]   -449.6 ps
     0.9866 v _075999_/Y (BUFx6f_ASAP7_75t_SL)   load 106.3 fF
     1.4888 v _076000_/Y (BUFx2_ASAP7_75t_SL)    +502.2 ps, input slew degraded by its input net
   hold, func FF: fab_tx_header[74] -> u_tx_packer.entry_header[315]        -25.2 ps
     0.3158 v hold8666/Y (BUFx4_ASAP7_75t_SL)    was HB4xp67_ASAP7_75t_R, not on the removal list

- The sizing step resized _075999_ (BUFx4f to BUFx6f), so its net lost its wires and was routed again on the new
  guides, through the congested square at x 60 to 100 um: the net's extracted capacitance rose from 46.8 fF
  (r13) to 101.2 fF. The worst 20 setup paths at SS all start at the packer's plan registers and end on
  beat_data. Run r15 (runs/r15-eco-threshold-swaps.rst) shows that the router's repair iterations, which
  reroute nets around violations, give packer nets such detours too, with few nets stripped.
- The sizing step also treated the kept hold cells as buffers and resized some of them into fast ones
  (hold8666, HB4 to BUFx4 SLVT), which took away the hold margin that eco_select.py had kept.

Next
----

A trial of the edit session alone (not routed, not signed off), with the kept hold cells set dont_touch and the
repair limited to threshold swaps (``-sequence vt_swap``), ended at -108.7 ps on 786 endpoints as that session
sees it, after 2,400 threshold swaps and 85 size changes, so that only about a tenth of r14's nets would be routed
again. flow/eco.tcl now does this; r14 ran the stage as committed in 3a98419. The congested squares themselves
need a placement change, not more router iterations.

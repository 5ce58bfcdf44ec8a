r34: the replay, standby, receive-latency and configuration-write corrections, laid out again
=============================================================================================

Reason
------

Commit d2d998d corrects seven defects at the ports: the replay side kept the output after a replay and sent only
control flits while payload waited, two control flits could go between replayed flits across a restart, a flit
received in standby reached the fabric after up to 16 cycles, ``fab_tx_ready`` fell for a cycle or two after a wake
by a bad or duplicate flit, and LC_REFRESH, REPLAY_TIMEOUT and STANDBY_IDLE did not apply to counts already running.
The netlist changes in five units, among them a new path into the receive clock gate's enable and a synchronizer
moved from the gated ``lclk_rx`` branch to the free lclk, so the design was laid out again by a full run rather
than by an ECO on r33's routed database. The testbench's new run ``link_rules`` and its new monitor checks fail on
the RTL of e412cce (20 errors in link_rules, 12 in latency, 3 in errors, 1 in split) and pass on d2d998d.

Run
---

``make build/flow/6_final.gds FLOW_THREADS=12 ROUTE_THREADS=14`` in a clean clone at d2d998d, pulled to 8ab6cde
before the ECO stage started (the pull brought only the ECO stage's hold push-down, commits 21f7c98 to 8ab6cde, and
the testbench). Synthesis started at 01:49 and the GDS was written at 04:38. The sign-off ran at b8b8566 as
``signoff run signoff/fpk.toml --out build/signoff/fpk`` followed by ``make own-signoff``, which is the recipe of
``make signoff``. ``make signoff`` itself was stopped in its first second, because make read the ECO stage's new
input list (flow/eco_session.tcl and flow/eco_loads.tcl added to it) as a changed input and started the stage
again, although the content of every script that the stage ran was unchanged.

.. code-block:: text

                                        r34                          r33
   synthesis                            79,597 cells                 79,565
   tree: setup at SS after repair       -45.0 ps                     -126.3 ps
   global route                         0 overflow, -142.3 ps,       0 overflow, -143.3 ps,
                                        rule on 738 nets             rule on 773 nets
   after the repair on global routes    -177.4 ps                    -179.9 ps
   detailed route, four passes          29,150, 4,076, 2,890, 96     28,068, 4,056, 3,047, 95
   ECO estimate: before / after swaps   -193.4 / -16.8 ps            -146.9 / -90.7 ps
   ECO hold cells removed / delay cells 39 / 664 + 44                40 / 511 + 42
   ECO route, four passes               29,890, 2,567, 1,421, 94     28,654, 2,650, 1,506, 58
   route repair                         7 markers after ten passes   0

The hold push-down of commit 21f7c98 ran for the first time here and moved nothing: of the 270 hold cells on
setup-critical paths, 39 went as before and 231 were refused for hold. Of those 231, about 220 keep less than their
own delay of hold slack in shift mode, which the stage checks at the cell alone since the endpoint search through a
pin does not end in shift mode, and the rest would need delay cells on endpoints without the setup room for them.

The route repair ended with seven router markers (M4 spacing and end-of-line spacing) on three nets at the pins of
``u_tx_replay.u_replay_ram_1``. In a trial on a copy of the repaired database, a session of flow/route_fix.tcl read
11_fix.odb instead of 10_eco.odb, with FIX_STRIP naming those three nets (8 threads, ten passes). It ended with one
marker, on two other nets. The trial is not part of the flow, and r34's layout keeps the seven.

Sign-off
--------

SIGNOFF FAIL, 23 checks passing; failed routing, slack, clocks and record, open electrical. The clocks check
failed only on its pending row (fpk:clocks), under which nothing fails any more, and record compared against r33's
figures (setup -121.5 against -87.0 ps, receive latency 13 against 10 cycles under the bench's new count).

.. code-block:: text

   setup/func, capture  SS   -121.5 ps on 117 endpoints, 2.52 ns in all (r33: -87.0 ps on 200, 4.39 ns);
                        TT +101.2, FF +158.7 ps (r33: +58.2, +115.8); shift +231.4 ps at SS
   hold                 FF   -9.9 ps on 3 endpoints in every mode, u_link_ctl.held[50] into
                        u_link_ctl.credit_add[24] (r33: pass, +2.3 ps); SS +13.3, TT +1.4 ps
   electrical           slew over 320 ps on 15 pins at SS and 1 at TT, none at FF, worst 0.371 ns on
                        _093107_/B (r33: 6 at SS and 17 at FF, worst 0.348 ns)
   clocks               lclk port skew 31.3 ps at SS against 44.44 (r33: 44.56 on one register); every corner,
                        domain and the clock slew (52.2 ps at TT) pass
   routing              7 markers: Metal_Spacing on M4 (5) and end-of-line spacing (2), on _011521_, _033120_
                        and _040518_ at u_tx_replay.u_replay_ram_1's pins (r33: pass)
   ir                   VDD 2.15% (15.0 mV), VSS 2.17% (15.2 mV) at 136.8 mW
   drc, lvs             pass
   design, bench, equiv, coverage, mutants, crossings, gatesim, size, structure, rtl, placement, macros,
   grid, power, parasitics, corners, sdc, constrained: pass

Of the 117 setup misses at SS, 98 are the transmit CRC and the output stage (45 ``crc_state``, 36 ``phy_tx_data``,
17 ``skid_data``) and 16 are fabric inputs into the packer's entry registers (r33: 71 and 43 fabric inputs). Every
path worse than r33's -87.0 ps starts at ``u_tx_phy_out.stage_data[359]``, an SDFHx1 whose QN drives 20.2 fF at
226 ps of slew into a BUFx2 that drives 29.8 fF; the launch clock reaches it 35 ps after the capture clock reaches
``crc_state[8]``. The next worst endpoint is at -81.3 ps.

Own scripts
-----------

.. code-block:: text

   clock_lclk    skew 98 / 72 / 61 ps at SS / TT / FF (limit 80), insertion 552 / 407 / 329 ps (350): FAIL at SS and TT
   clock_rclk    skew 44 / 39 / 37 ps, insertion 398 / 297 / 243 ps: FAIL at SS
   clock_aclk    skew 21 / 18 / 17 ps, insertion 559 / 415 / 336 ps (420): FAIL at SS
   utilization   PASS 52.2% within 54 +/- 3 points, aspect 1.500
   slvt_share    PASS 15.2% of 92792 cells (SLVT 14145, LVT 24552, RVT 54095), limit 28%
   scan_shift    PASS chains 16 flops 15125
   occ_pulses    PASS captures 11 aclk_out_min_period_ps 1777.80
   four_state    PASS unknown_samples 0 of 920
   idle_power    PASS standard cells 10.754 mW idle against 79.027 mW at full load (13.6%), limit 15%
   macro_power   PASS 10 macros at or above their figures (4.054 mW per replay SRAM, 6.20 to 6.23 mW per
                 register file)

runs/signoff.csv was then renewed from r34's layout with ``signoff run signoff/fpk.toml --only bench,power,slack
--record``: setup -121.5 ps, hold -9.9 ps, power 136.81 mW, receive latency 13 cycles.

Figures against the README's misses
-----------------------------------

.. code-block:: text

                                   r34                           r33 (README before this run)
   setup at SS, WNS               -121.5 ps                      -87.0 ps            worse
   setup at SS, endpoints / TNS   117 / 2.52 ns                  200 / 4.39 ns       better
   hold at FF                     -9.9 ps on 3                   +2.3 ps             worse (new miss)
   slew pins SS / TT / FF         15 / 1 / 0, worst 0.371 ns     6 / 0 / 17, 0.348   worse at SS and TT
   router markers                 7, routing check fails             0, pass            worse (new miss)
   lclk skew SS / TT / FF         98 / 72 / 61 ps                106 / 92 / 85       better
   lclk insertion SS / TT / FF    552 / 407 / 329 ps             572 / 436 / 363     better
   rclk insertion SS / TT / FF    398 / 297 / 243 ps             398 / 295 / 241     equal at SS
   aclk insertion SS / TT / FF    559 / 415 / 336 ps             557 / 413 / 333     2 ps worse at SS
   lclk port skew at SS           31.3 ps, pass                  44.56 ps, miss      better
   cells routed                   92,792                         92,598              194 more
   transmit / receive throughput  4.000 / 4.000 cycles a flit    4.000 / 4.000       met
   header latency                 8 cycles                       8                   met
   receive latency                13 cycles (new count)          10 (old count)      met

Not done
--------

- No timing ECO on r34's routed database: the worst setup paths start at one register, and the hold misses are three
  endpoints, both within reach of a targeted ECO, but an ECO round with its route and a second sign-off did not fit
  in the time of this run.
- The route-repair round on the markers' nets stays a trial outside the flow.

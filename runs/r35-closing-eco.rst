r35: a closing ECO on r34's routed database
============================================

Reason
------

r34 (runs/r34-rtl-defects.rst) laid out the RTL of d2d998d and was worse than r33 on setup's worst slack at SS
(-121.5 against -87.0 ps), hold at FF (-9.9 ps on three endpoints), the router check (seven markers), slew (15 pins
at SS, 1 at TT), aclk's and rclk's insertion delay (2 to 3 ps) and the cell count (92,792 against 92,598). Every
path below -87.0 ps started at one register, and the hold misses were three endpoints, so r35 mends r34's database
rather than laying the design out again. The timing ECO stage (flow/eco.sh) routes the whole level anew, and on r34
its estimate (-16.8 ps at SS) was 105 ps better than sign-off's reading; part of that gap is its extraction, which
leaves the via resistances at 0 ohms where sign-off uses the kit's (setRC.tcl). The new closing stage
(``make close``, flow/close.sh, commits 99e6b00 and 6d592bf) changes few cells and keeps every wire that it does not
touch, so that what it reads before the route holds after it, and it extracts as sign-off does.

Run
---

The closing stage ran on a copy of r34's build folder (its 11_fix.odb, the route repair's result with the seven
markers), with ``FLOW_THREADS=12`` and 14 threads for the router. Round 1 ran as ``bash flow/close.sh`` in an earlier
form of the scripts of 99e6b00 with one round, whose fixed settings are those that close.sh now gives round 1 (it had
no launch-clock step, which round 1 does not use); its files were then renamed to the round-1 names, and round 2 ran
as close.sh's ``close_round 2`` with the settings that close.sh gives it. Then flow/final.tcl, the GDS
(flow/gds.mk's command), ``signoff run signoff/fpk.toml --out build/signoff/fpk`` and ``make own-signoff``, the
recipe of ``make signoff``. ``make`` itself was not used for these stages, because its input fingerprints in the
copied folder date from r34 and would have started the ECO stage again.

Each round extracts its input, edits it at the slow corner in functional mode, probes hold at every corner in
every mode on the edit, puts in delay cells, routes globally for guides and routes the touched nets in detail.
Figures marked "own" come from the stage's extraction with OpenSTA, one corner a session, which read r34's
database at -121.5 ps, as sign-off did.

.. code-block:: text

                                          round 1 (from 11_fix.odb)        round 2 (from round 1's result)
   input, own                             -121.5 ps, 102 endpoints (func)  -92.2 ps, 81 endpoints, 1.77 ns
   slew: repair_design / own pass         26 buffers, 3 resized / 5 up,    5 buffers / none
                                          2 buffers
   repair_timing at SS                    sizeup and Vt, margin 10 ps:     sizeup, Vt and buffers, margin 15 ps:
                                          215 cells (143 up, 72 Vt)        88 cells (57 up, 31 Vt), 68 buffers
   estimate after it                      -8.0 ps, 3 endpoints             -22.5 ps, 2 endpoints
   rclk / aclk buffers to SLVT            16 / 22 (latest register at SS   none
                                          397.7 -> 371.2 and 559.3 ->
                                          537.2 ps, own)
   launch-clock swaps                     not asked                        none made (the search ended at
                                                                           its first step; not traced)
   tie cells removed                      480                              none left to join
   hold probes: FF / TT / SS worst        -9.9 / +1.4 / +19.4 ps           +5.8 / +14.9 / +19.4 ps
   delay cells (below 6 ps)               19 on 18 endpoints               1
   estimate with the old wires            -63.7 ps, 41 endpoints           -49.3 ps, 59 endpoints
   nets routed anew                       436 (3 of them the markers')     255
   detailed route                         16 min, 0 markers                21 min, 0 markers
   routed result, own, SS                 -92.2 ps, 81 endpoints, 1.77 ns  -45.0 ps, 32 endpoints, 0.41 ns
   routed result, own, FF hold / slew     +5.8 ps / 10 pins at SS, 8 TT    +6.0 ps / none

Round 1's sizing read -8.0 ps on placement estimates of the nets that it changed; routed, those nets kept their
long spans, and the worst path moved to another register of the same CRC input (u_tx_phy_out.stage_data[260],
18.5 fF on its output, then a buffer driving 37.7 fF). Round 2 sized on round 1's routed wires. A third round was
not run for lack of time.

Sign-off
--------

``signoff run signoff/fpk.toml`` (commit 6d592bf, pending rows of r34): SIGNOFF FAIL, 25 checks passing; failed
slack (setup at SS), and electrical, routing and record only on their own terms: electrical, routing and the hold
rows of slack failed because nothing failed under r34's pending rows any more (those rows are now removed), and
record compared against r34's figures in runs/signoff.csv, which ``signoff run signoff/fpk.toml --only
bench,power,slack --record`` then renewed from this layout.

.. code-block:: text

   setup/func, capture  SS   -45.0 ps on 49 endpoints, 0.48 ns in all (r34: -121.5 ps on 117, 2.52 ns;
                        r33: -87.0 ps on 200): 32 transmit CRC and output stage (16 crc_state, 14
                        phy_tx_data, 2 skid_data), 17 fabric inputs into the packer (15 entry_data,
                        entry_header, window_free); worst u_tx_phy_out.tail[108] into phy_tx_data[432]
                        TT +101.2, FF +157.1 ps; shift +231.6 ps at SS
   hold                 pass in every mode and corner, worst +6.3 ps at FF (r34: -9.9 ps on 3)
   electrical           pass: no pin over the slew or capacitance limit at any corner (r34: 15 at SS, 1 at TT)
   routing              pass (r34: 7 markers)
   ir                   VDD 2.15%, VSS 2.17% at 136.96 mW
   drc, lvs, clocks, design, bench, equiv, coverage, mutants, crossings, gatesim, size, structure, rtl,
   placement, macros, grid, power, parasitics, corners, sdc, constrained, goals: pass

Own scripts
-----------

``make own-signoff`` on the layout above:

.. code-block:: text

   clock_lclk    skew 98 / 72 / 61 ps at SS / TT / FF (limit 80), insertion 552 / 407 / 329 ps (350): FAIL at SS and TT
   clock_rclk    skew 24 / 27 / 31 ps, insertion 371 / 281 / 234 ps: FAIL at SS
   clock_aclk    skew 8 / 8 / 12 ps, insertion 538 / 403 / 329 ps (420): FAIL at SS
   utilization   PASS 52.2% within 54 +/- 3 points, aspect 1.500
   slvt_share    PASS 15.4% of 92433 cells (SLVT 14205, LVT 24189, RVT 54039), limit 28%
   scan_shift    PASS chains 16 flops 15125
   occ_pulses    PASS captures 11 aclk_out_min_period_ps 1777.80
   four_state    PASS unknown_samples 0 of 920
   idle_power    PASS standard cells 10.800 mW idle against 79.180 mW at full load (13.6%), limit 15%
   macro_power   PASS 10 macros at or above their figures

Figures against the README's misses
-----------------------------------

.. code-block:: text

                                   r35                           r33 (README's figures before r34)
   setup at SS, WNS               -45.0 ps                      -87.0 ps            better
   setup at SS, endpoints / TNS   49 / 0.48 ns                  200 / 4.39 ns       better
   hold                           pass, +6.3 ps at FF           pass, +2.3 ps       met
   slew pins SS / TT / FF         0 / 0 / 0                     6 / 0 / 17          better
   router check                   pass                          pass                met
   lclk skew SS / TT / FF         98 / 72 / 61 ps               106 / 92 / 85       better
   lclk insertion SS / TT / FF    552 / 407 / 329 ps            572 / 436 / 363     better
   rclk insertion SS / TT / FF    371 / 281 / 234 ps            398 / 295 / 241     better
   aclk insertion SS / TT / FF    538 / 403 / 329 ps            557 / 413 / 333     better
   lclk port skew                 pass                          44.56 ps, miss      better
   cells routed                   92,433                        92,598              165 fewer
   transmit / receive throughput  4.000 / 4.000 cycles a flit   4.000 / 4.000       met
   header latency                 8 cycles                      8                   met
   receive latency                13 cycles                     10 (old count)      met (limit 13)

Not done
--------

- A third round of the closing stage, which might take setup at SS further; its first step would size on round 2's
  routed wires.
- The launch-clock search of round 2 made no swap and its cause is not traced.
- ``make`` did not run the stages of this record (see Run); a clean ``make signoff`` would run the ECO stage and
  the closing stage with the shared procedures of 6d592bf, which were tried on r35's database but not in a full run.

.. ===========================================================================
..  index.rst
..  Table of layout runs
.. ===========================================================================

==========
Run record
==========

Each run that decided something is listed below, with its record. Figures are
at SS, 0.63 V, 100 C with OCV derates and uncertainty, from the flow's own
reports. Overflow and DRC count only exist once a run reaches routing.
``runs/signoff.csv`` holds the figures of run 26, as written by ``signoff
run signoff/pevensey_clip.toml --record`` on its build, and those of ECO 2's
run 30, written by ``signoff run signoff/pevensey_clip_eco2.toml --record``,
and the sign-off command compares later runs with them. In runs 28 to 30 the
cells are release 1.4's layout's, which the ECO keeps, and no overflow is
given because only the changed nets were routed, with every other wire held. Release 1.3's commit keeps the figures
of run 20 and of ECO 1 (run 23).

.. table:: Runs

   ===  ========  ==================  ========  =========  ========  ========  ============  ==============  ======  ===========================
   Run  Commit    Stage reached       Cells     WNS (ps)   TNS (ps)  Hold      Overflow      DRC             Area    Record
                                                                     (ps)                                    (um2)
   ===  ========  ==================  ========  =========  ========  ========  ============  ==============  ======  ===========================
   1    8421486,  detailed placement  71,932    -67.1      -459.1    +26.6 SS  not routed    not routed      14,365  `r01_first_placement.rst`
        before
   2    d20e9ea   detailed placement  70,603    +30.4      0.0       +9.3 SS   not routed    not routed      14,317  `r02_rtl_timing.rst`
   3    695d2bc   GDS                 not kept  +47.6      0.0       +7.2 FF   none at raw   router 0        14,917  `r03_back_end.rst`
                                                                               capacity
   4    695d2bc   GDS                 not kept  +47.6      0.0       +7.2 FF   as run 3      router 0        14,917  `r03_back_end.rst`
   5    695d2bc   GDS                 not kept  +13.1      0.0       +8.5 FF   as run 3      router 0,       14,895  `r03_back_end.rst`
                                                                                             deck 20,804
   6    695d2bc   GDS                 not kept  +2.7       0.0       +6.4 FF   as run 3      router 0,       14,909  `r03_back_end.rst`
                                                                                             deck 0
   7    8a2c7c6   sign-off            70,593    +13.2      0.0       +6.4 FF   as run 3      router 0,       14,909  `r04_first_signoff.rst`
                                                                                             deck 0
   8    cc24be2   sign-off            70,593    +13.2      0.0       +6.4 FF   as run 3      router 0,       14,909  `r04_first_signoff.rst`
                                                                                             deck 0
   9    3548e4f   sign-off, grid,     70,593    +17.8      0.0       +7.7 FF   4 gcell       router 0,       not     `r05_review_fixes.rst`
                  routing, DRC,                 (flow)               (flow)    edges short   deck 0          read
                  power, IR
   10   77a160e   sign-off            70,966    +42.5      0.0       +7.8 FF   0 gcell       router 0,       14,806  `r05_review_fixes.rst`
                                                                               edges short   deck 0
   11   78b203a   sign-off            70,966    +42.1      0.0       +4.3 FF   0 gcell       router 0,       14,815  `r05_review_fixes.rst`
                                                                               edges short   deck 0
   12   78b203a   sign-off            70,966    +42.1      0.0       +4.3 FF   as run 11     router 0,       14,815  `r05_review_fixes.rst`
                                                                                             deck 0
   13   018ac4f   sign-off            70,966    +42.1      0.0       +4.3 FF   as run 11     router 0,       14,815  `r05_review_fixes.rst`
                                                                                             deck 0
   14   e5cf599   sign-off            70,966    +42.1      0.0       +4.3 FF   as run 11     router 0,       14,815  `r06_views.rst`,
                                                                                             deck 0                  `r07_hold_eco.rst`
   15   1f1f288   sign-off timing     70,966    +42.0      0.0       +13.8 FF  none at raw   router 0        14,906  `r07_hold_eco.rst`
                                                                               capacity
   16   c28ad1c   sign-off            70,966    +42.0      0.0       +13.8 FF  as run 15     router 0,       14,906  `r07_hold_eco.rst`
                                                                                             deck 0
   17   09ad5f3   sign-off,           70,966    +42.0      0.0       +13.8 FF  as run 15     router 0,       14,906  `r08_release.rst`
                  release bars                                                               deck 0
   18   f167a7e   sign-off, record    70,966    +33.9      0.0       +13.4 FF  none at raw   router 0,       14,946  `r09_pin_map.rst`
                                                                               capacity      deck 0
   19   de7ae5a   sign-off,           70,966    +33.9      0.0       +13.4 FF  as run 18     router 0,       14,946  `r10_release.rst`
                  release bars                                                               deck 0
   20   011aa6e   sign-off, record    70,966    +54.1      0.0       +10.5 FF  none at raw   router 0,       14,762  `r11_scan_order.rst`
                                                                               capacity      deck 0
   21   3935a2b   sign-off,           70,966    +54.1      0.0       +10.5 FF  as run 20     router 0,       14,762  `r12_release.rst`
                  release bars                                                               deck 0
   22   600db0f   ECO 1, sign-off     70,966    +26.1      0.0       +10.5 FF  incremental   router 0,       14,763  `r13_eco1.rst`
                  (frozen not read)   and 9                                                  deck 0
   23   63ccee4   ECO 1, sign-off,    70,966    +26.1      0.0       +10.5 FF  as run 22     router 0,       14,763  `r13_eco1.rst`
                  record              and 9                                                  deck 0
   24   f0a7e70   both sign-offs,     70,966    +26.1      0.0       +10.5 FF  as run 22     router 0,       14,763  `r14_release.rst`
                  release bars        and 9                                                  deck 0
   25   0a0caab,  sign-off timing     70,843    +39.1      0.0       +13.8 FF  none at raw   router 0        not     `r15_release14.rst`
        before    and parasitics                                               capacity                      kept
   26   504f96a   sign-off, record    70,843    +102.0     0.0       +13.9 FF  none at raw   router 0,       15,048  `r15_release14.rst`
                                                                               capacity      deck 0
   27   504f96a   sign-off,           70,843    +102.0     0.0       +13.9 FF  as run 26     router 0,       15,048  `r16_release14.rst`
                  release bars                                                               deck 0
   28   cb4fd7c   ECO 2, sign-off     70,843    +102.0     0.0       +13.9 FF  held wires    router 0,       15,048  `r17_eco2.rst`
                  (slew at SS                                                                deck 0
                  failed)
   29   62e95d0   ECO 2, sign-off     70,843    +102.0     0.0       +13.9 FF  held wires    router 0,       15,048  `r17_eco2.rst`
                                                                                             deck 0
   30   6ab14e6   ECO 2, sign-off,    70,843    +102.0     0.0       +13.9 FF  held wires    router 0,       15,048  `r17_eco2.rst`
                  record                                                                     deck 0
   31   35bb81a   both sign-offs,     70,843    +102.0     0.0       +13.9 FF  as runs 26    router 0,       15,048  `r18_release15.rst`
                  release bars                                                 and 30        deck 0
   32   0f774cc   ECO 3, sign-off     70,843    +102.0     0.0       +13.9 FF  held wires    router 0,       15,048  `r19_eco3.rst`
                  (record not yet                                                            deck 0
                  written)
   33   0f774cc   ECO 3, sign-off,    70,843    +102.0     0.0       +13.9 FF  held wires    router 0,       15,048  `r19_eco3.rst`
                  record                                                                     deck 0
   34   e8c1d67   three sign-offs,    70,843    +102.0     0.0       +13.9 FF  as runs 26,   router 0,       15,048  `r20_release16.rst`
                  release bars                                                 30 and 33     deck 0
   ===  ========  ==================  ========  =========  ========  ========  ============  ==============  ======  ===========================

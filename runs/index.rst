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

.. table:: Runs

   ===  ==========  ==================  ===========  =========  ===========  ========  =========  =====  ========  ===========================
   Run  Commit      Stage reached       Cells        WNS (ps)   TNS (ps)     Hold      Overflow   DRC    Area      Record
                                                                             (ps)                        (um2)
   ===  ==========  ==================  ===========  =========  ===========  ========  =========  =====  ========  ===========================
   1    before      detailed placement  71,932       -67.1      -459.1       +26.6     not run    not    14,365    `r01_first_placement.rst`
        8421486                                                                                   run
   2    d20e9ea     detailed placement  70,603       +30.4      0.0          +9.3      not run    not    14,317    `r02_rtl_timing.rst`
                                                                                                  run
   ===  ==========  ==================  ===========  =========  ===========  ========  =========  =====  ========  ===========================

.. ----------------------------------------------------------------------------
.. index.rst : table of the flow runs
.. ----------------------------------------------------------------------------

====
Runs
====

Each run below decided something. Its record gives the cause, the fix and the
figures before and after. Slack is setup slack at SS with 5% OCV and the
specification's uncertainty, from the flow's own timer, in picoseconds.
Overflow, DRC and hold stay empty until the design is routed.

====  ===================  =========  ========  ======  ======  ==========  =====  ==========  ============================
Run   Stage reached        WNS (ps)   TNS (ps)  Hold    Over-   DRC count   Cells  Area (um2)  Record
                                                        flow
====  ===================  =========  ========  ======  ======  ==========  =====  ==========  ============================
1     synthesis            +7 (est.)  0         n/a     n/a     n/a         52049  9680        `001_first_synthesis.rst`_
2     detailed placement   +31.4      0         n/a     n/a     n/a         52857  10411       `002_first_placement.rst`_
====  ===================  =========  ========  ======  ======  ==========  =====  ==========  ============================

.. _001_first_synthesis.rst: 001_first_synthesis.rst
.. _002_first_placement.rst: 002_first_placement.rst

Runs
====

Every layout run that decided something is listed here, with a record of its
own. Timing is at the slow corner (SS, 0.63 V, 100 C) with the functional
constraints, 5% derates, clock uncertainty and ideal clocks, on the placed
design with scan flops and clock gates. Area is the placed cell and macro
area, taps included. Overflow and DRC belong to routing, which these runs
did not reach.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - worst hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - `01 <01_first_placement.rst>`_
     - ssc_bank, 136.08 x 85.05 um
     - detailed placement
     - 0 (+104 worst slack)
     - 0
     - +19.6
     - not run
     - not run
     - 5,376 (47%)
   * - `02 <02_outline.rst>`_
     - ssc_bank, 125.28 x 85.05 um
     - detailed placement
     - 0 (+100 worst slack)
     - 0
     - +19.8
     - not run
     - not run
     - 5,381 (51.6%)

The project checks of CI were each seen to fail on a planted fault, as
`03 <03_checks_on_bad_inputs.rst>`_ records.

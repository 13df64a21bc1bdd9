.. ==========================================================================
.. rtl_freeze.rst: RTL freeze of rxbf_slice
.. ==========================================================================

==========
RTL freeze
==========

The RTL of ``rxbf_slice`` is frozen at commit ``99312bf`` ("Time the scan
ports in function, connect port buffers to the grid"), the last commit that
changed ``rtl/``. Runs 07 and 08 asked for no RTL change: their misses were
met in the flow (repair margins, the clock fanout split, chain ends, the ECO
stage and the wire estimates), in the constraints (``rst_n`` in shift,
``scan_en`` in functional sign-off) and in the project's checks.

State of the frozen RTL, from ``make function`` (``signoff run --only
lock,design,bench,mutants,coverage``), with the same results in the whole
sign-off run of run 08:

.. table:: Function checks at the freeze

   ========== ======== ======================================================
   check      result   figures
   ========== ======== ======================================================
   bench      pass     15 of 15 items, ``bench_image_cycles`` 8,383
   coverage   pass     lines 100% (759 of 759), branches 99.6% (282 of 283;
                       not covered: the test-mode side of the reset bypass
                       in ``rtl/reset_sync.sv`` line 26, which the
                       functional bench never selects), no coverage pragmas
   mutants    pass     93.3% of all (28 of 30), 90% of control (18 of 20)
   ========== ======== ======================================================

From the freeze on:

* CI runs coverage with the bench and the mutants (``make function``, part
  of ``make -j2 ci``).
* A change to ``rtl/`` needs a reason from a report, a review finding or a
  failing test, named in its commit message.

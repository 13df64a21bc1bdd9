.. ==========================================================================
.. 04_early_signoff.rst: constraints against the specification's limits
.. ==========================================================================

============================================
Run 04: early sign-off of the constraints
============================================

``signoff run --early`` on the placed database judged the SDC of both modes.
The first run failed the ``sdc`` check::

   FAIL  sdc  21 of 23 items passed
     fail input_delay/func: rst_n, scan_in[0], scan_in[1] and 1 more: no [[timing.port]] gives input_ns
     fail output_delay/func: scan_out[0], scan_out[1], scan_out[2]: no [[timing.port]] gives output_ns

The specification's limits give ``rst_n`` and the scan ports budgets only in
``shift`` mode. In function, ``rst_n`` carries a 5.0 ns input delay on purpose,
so that the release of the reset is timed at the synchronizer (review case
S2), and the scan ports carry half a period, so that hold on the shift paths is
repaired with function.

A second attempt held ``scan_en`` low in function and put false paths on the
scan ports instead. It failed two other checks::

   FAIL  constrained  17 of 19 items passed
     fail input_delay/func: 4 inputs have no set_input_delay: scan_in[0], scan_in[1], scan_in[2], scan_in[3]
   FAIL  exceptions   2 of 3 items passed
     fail paths: 2 of 14 exceptions match no path in any mode

With ``scan_en`` held low the scan inputs reach no timed path, so the false
paths matched nothing, while the ports still needed a delay. The constraints
went back to the budgets of the first run, and the two ``sdc`` items stand in
``signoff/pending`` as limits that the specification does not give. The third
run passes ``lock``, ``constrained`` (19 of 19) and ``exceptions`` (3 of 3),
with ``sdc`` open on those two items only.

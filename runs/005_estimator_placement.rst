Placement after the estimator was halved
========================================

``make detail report check`` on commit 0b85bcb, with the outline set to 4832.16 x 1209.60 um for
52.0% utilization.

.. code-block:: text

   timing func: slow setup WNS -1.610 ns TNS -50.681 ns, fast hold WNS -0.282 ns
   timing bist: slow setup WNS -1.610 ns TNS -50.681 ns, fast hold WNS -0.282 ns

Every one of the worst paths runs from the estimator's step counter
(``u_estimator.step[2]``) through the antenna selection of the pilot samples, which the
estimator now reads in place from the input unit's pilot sets near the north pins, and three
adders in a row, to its squarer operands (``operand2[13]``, -1.61 ns). Before the change the
estimator held its own copy of the pilots and the worst path was -0.187 ns (run 2). The fix is a
register stage after the selection; it is open in this commit, so the placed target of -0.376 ns
is missed here.

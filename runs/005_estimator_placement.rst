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
estimator held its own copy of the pilots and the worst path was -0.187 ns (run 2). 
Fix
---

The estimator now registers the selected pilot samples of the next step a cycle ahead (192
flops), and a tile starts once its pilots have stood at the port for a cycle. The estimator's
unit bench (5,868 tiles with stalls and resets, against the model) passed, and the same run on
commit 06eb03c gave:

.. code-block:: text

   timing func: slow setup WNS -0.184 ns TNS -7.816 ns, fast hold WNS -0.282 ns
   timing bist: slow setup WNS -0.184 ns TNS -7.816 ns, fast hold WNS -0.282 ns
   utilization 52.2% of a 4832.2 x 1209.6 um core

The worst paths are back inside the lanes' multiply-accumulate (``g_lane[0].u_lane.operand_a3[2]``
to ``acc_w_im[41]``, -0.18 ns), within the placed target of -0.376 ns.

Stage with the stock clock tree, stopped in global routing
==========================================================

To learn what routing will meet, we took the placed stage (before setup repair) through the
flow's stock clock-tree and repair steps and into global routing, with no project hooks for
these steps yet (``make route-morph_stage`` on a copy of the placed build, 4 threads).

After the tree, repair reported::

    [INFO RSZ-0094] Found 1605 endpoints with setup violations.
    final |  9 |  670 |  98 | 0 | 1 | +0.1% | -443.264 | -14536.7 | -14036.7 | 38 | scan_out[0]
    [INFO RSZ-0046] Found 15396 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 8540 hold buffers.
    final | 26 | 8540 | 0 | +4.9% | -595.954 | -141740.875 | u_receiver.arrived[30]$_DFF_P_/D

Global routing then ran two rounds of 30 extra iterations without removing its overflow, so we
stopped it after about 70 minutes. The congestion reports put the overflow on the horizontal
layers in the middle of the logic strip, on nets from the four input banks to the three chords
(``bank_0`` to ``bank_3``, ``buffer_a_data``, ``buffer_b_data``) and the input banks' write
data.

Diagnosis:

* The hold misses come from the port budgets. The flow reads the SDC once, before the tree, so
  the input delays do not follow the clock arrival at the port registers (``at_mean_arrival``
  needs the SDC sourced again after the tree). The 8,540 hold buffers are mostly on link inputs
  and would break the target of under 10% of cell area.
* ``scan_out[0]`` is timed in functional mode against a 500 ps budget from a chain tail far from
  the port.
* The input banks' read data fans out horizontally to every chord, and M2 and M4 are the only
  horizontal layers in a partition.

Fixes for the next run, none of them made yet: source the SDC again after the tree and repair
from there, as sign-off counts the budgets; end every chain at a flop beside its port; spread
the input-bank read data by register stages placed by chord, or place the chords' capture
registers under the input banks, and judge the result at global route.

Nothing from this run is kept in the flow.

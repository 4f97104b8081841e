Placed trial of the top
=======================

The top was placed with the five partitions as macros, from views written after their setup
repair (one session a corner, with ideal clocks inside the partitions). Its own logic is 378
cells in the south cluster beside the clock root.

The repair log ends at::

    worst slack max -1072.6
    tns max -7826.7
    u_tophat/rst_n (morph_tophat)         503.0 1575.6 -1072.6 (VIOLATED)
    scan_out[2] (output)                  763.0 1776.2 -1013.2 (VIOLATED)

Three causes:

* Reset distribution. The second distribution register drives every partition's ``rst_n``
  directly, about 700 um to the top-hat partition, and each partition then needs 360 ps for
  its own reset fan-out. The estimate's wire segments of 100 to 180 ps come from the flow's
  default wire RC, not M6, but even on M6 one cycle is too short. A port register on
  ``rst_n`` in each partition (and on ``ring_rst_n``) gives the fan-out its own cycle and the
  long wire another. That moves the release latencies by one cycle, so the specification and
  the bench change with it.
* Scan ports are timed in functional mode at 888 ps (``scan_out[2]`` -1013.2 ps,
  ``u_tophat/scan_in[0]`` -404 ps). They need the shift-mode budget only.
* The return path. The credit between the two stations crosses about 400 um with a gate on it,
  and the station-to-station paths fail by -713 and -625 ps with the default wire RC.

None of these is a partition fault. The top stays a trial until the partitions are routed and
these three are fixed.

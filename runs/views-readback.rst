==================================
Run record: views-readback
==================================

1. Run
======

The hand-off views of run route-margin had been written but never read by any tool. This run writes them
again from the final database of route-margin with the views script of commit 0aab8c2 and reads them
back with ``make check-views`` (scripts/check_views.tcl). At each corner the check times the routed block
with the corner's SPEF view, then links the abstract LEF and the Liberty model under a one-instance top, and
compares every port's setup and hold slack under the block's clocks with zero port delays.

2. Findings
===========

The first reading, with the SDC's derates on the block's side, differed on every port by 20 to 30 ps at SS.
With the derates taken off the block's side, the inputs agreed to 0.01 ps, so the timing model leaves the
derates out. The check now compares against the block without derates and reports the derates' share apart.

The outputs' hold differed by up to 135.4 ps at SS and 71.0 ps at FF (``apb_prdata[5]``), always in the
model's favour. The model gives each output one clock-to-output arc per clock, from the longest path, and
min analysis takes the same arc. A second timing group for the same pins was read by OpenSTA with the first
group's delays, so the shortest paths go into a second file per corner (``*_min.lib``, read with
``read_liberty -min``) in which each output's arc is shifted by the difference between its shortest and
longest path, measured in the session that wrote the model. 161 outputs have such a shift at each corner.

The model also wrote the supply ports as plain input pins, which the Liberty pin list showed as two pins
that the LEF does not have. They are now pg_pins at the library's nominal voltage.

The reset ports and ``scan_out[2]`` carry exceptions of the SDC (maximum delay ignoring clock latency, no
hold check) that Liberty cannot express. The check lists them as not judged, with their differences.

3. Result
=========

The following table gives the check's figures. Both corners passed.

==========================================  ====================  ====================
item                                        SS                    FF
==========================================  ====================  ====================
slacks compared                             598                   598
largest difference                          0.71 ps               0.71 ps
derates' share, setup and hold              35.6 ps, 29.2 ps      19.3 ps, 15.5 ps
outputs' hold overstated by ``-max`` alone  135.4 ps              71.0 ps
pins of LEF, Liberty and netlist            376 each, as block    376 each, as block
outline                                     198.72 x 99.36 um     198.72 x 99.36 um
==========================================  ====================  ====================

The views session reported a worst slack of +6.87 ps (setup, SS) and +13.98 ps (hold, FF), as the sign-off
of route-margin did. ``make bad-views`` fed the check the SS models in place of the FF ones, the longest-path
model as the min view and a LEF without ``track_data[7]``, and each failed (runs/views-readback/
own_checks_bad_views.txt). Excerpts of the reports are in runs/views-readback/.

4. Notes
========

- The check's tolerance is 2 ps, for the interpolation of the model's tables. It reads the views only with
  OpenSTA, the same engine that wrote them. No other reader was run.
- The min view's shift is taken at the load of the SDC (10 fF). The output's last stage is the same port
  buffer on both paths, so the load dependence is the same, but this was not measured at other loads.

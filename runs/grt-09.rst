grt-09: a 10% slew and capacitance margin at global route
=========================================================

On signoff-06's extracted wires a BUFx5 placed by the placement stage's
repair (``place8688``) drove 83 loads, 81 of them OA211x2 C pins, at up
to 334 ps against the 320 ps limit, although the global route stage had
kept it under the limit on its estimates. This trial ran the global route
stage with ``repair_design -slew_margin 10 -cap_margin 10`` in place of a
plain ``repair_design``, on signoff-06's tree database, on 12 threads,
outside make, in a scratch folder.

=====================================  ==================  ==================
Figure                                 signoff-06          grt-09
=====================================  ==================  ==================
Slew repair                            5 buffers, 4 nets   23 buffers, 13 nets
Setup endpoints before setup repair    461                 502
Setup after setup repair (ps)          reached +5.72       -20.09
Hold endpoints before hold repair      1,038               2,604
Hold buffers, first pass               1,763 in all        3,117
End                                    no overflow         GRT-0116
=====================================  ==================  ==================

The stage stopped after its first hold repair with GRT-0116: global
routing finished with congestion. With the margin, the setup repair ended
20 ps short, the hold repair found two and a half times the endpoints, and
its buffers no longer fitted. The margin was taken back out of the stage.
Why a margin on slew cost the setup repair 26 ps was not read; the repair's
log lists ``u_fetcher.u_row_schedule.group[1]`` as its worst endpoint.

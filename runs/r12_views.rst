r12 views: timing models at three corners, checked against the block
=====================================================================

The hand-off views were written again from the final database of run r12
(``6_final.odb`` and its extraction, unchanged), now with a TT model and the
offset schedule, and then held to the block by two new checks of the project's own.
The layout, the netlist and the SPEF are those of r12.

The timing check (``scripts/view_check.tcl``) times the block flat on the
extracted database at each corner and the model alone under a wrapper, in
the same conditions (ideal edges, no derate, no uncertainty, 4 fF on every
output). On the r12 models every input arc and clock tree path agreed to
0.01 ps, but every clock-to-output arc was slow by about the same amount::

    FAIL phy:cto_max:ss: 392 ports, largest difference 8.99 ps at phy_dfi_wrdata[111], limit 1.0 ps
    FAIL alerts:cto_max:ss: 4 ports, largest difference 8.27 ps at mc_dfi_alert_n[3], limit 1.0 ps
    FAIL ahb:cto_max:ss: 34 ports, largest difference 8.32 ps at ahb_hrdata[20], limit 1.0 ps
    FAIL trace:cto_max:ss: 65 ports, largest difference 8.44 ps at trc_valid, limit 1.0 ps

8.3 ps is what a BUFx4 output takes for 4 fF at SS (2.06 ps/fF in its
table). The model writer had kept the functional SDC's 4 fF load inside each
arc's base delay and then added the chip's load through the arc's load table,
so the load was counted twice. ``constraints/ddr5_einj_views.sdc`` now drops
``set_load`` as it already dropped ``set_driving_cell``, and the models were
written again.

==========================================  =========  =========
``phy_dfi_address[0]`` at 2.88 fF (ps)      r12 model  new model
==========================================  =========  =========
SS                                          474.15     465.63
FF                                          278.17     274.20
Largest clock-to-output difference, SS      8.99       0.55
Largest clock-to-output difference, FF      not run    0.56
==========================================  =========  =========

The remaining 0.55 ps comes from reading the output table linearly at the
4 fF load. With the new models the timing check passes at SS, TT and FF, and
the abstract check (``scripts/abstract_check.py``) passes on the r12 LEF and
GDS. Both fail on their doctored inputs in ``scripts/bad_inputs``, together
with the existing cases.

The offset schedule (``views/ddr5_einj_offsets.txt``) counts from an ideal
edge at the block's pin, so its nominal means (265.4 ps at SS, 207.5 at TT,
177.3 at FF) lie below the clock report's (291.0, 221.4, 186.0) by the delay
of the BUFx4 port driver that the functional SDC puts on ``dfi_clk``. The
offsets agree with the clock report to 0.1 ps. Two writes of the schedule
from the same database were equal to the last digit.

Not run here: the whole ``signoff run``, and the rebuilt check against a
database that has been built again, whose figures will differ and must be
copied into ``views/`` after ``make views``.

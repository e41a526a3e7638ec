r21: Release 1.0's frozen chip rebuilt, and its clock tree as the baseline
==========================================================================

A clean clone of commit c2ac0f9 (Release 1.0's files) on a new machine ran
``make gds route-image``, then ``make signoff-run`` and ``make
clock-report`` (8 threads pinned, nothing else running beside it until the
sign-off). The flow ran from 14:27 to the sealed GDS, and the sign-off and
the clock tree report ended at 16:11 and 16:12. The error-bound change and
the hand-off were not run in this clone.

* ``repair/6_final.odb`` has the MD5 sum fdf58052b241d1f52a1b7f521f06a948,
  that of runs r16, r18 and r20.
* ``signoff run signoff/woodchuck.toml --record``: ``SIGNOFF OPEN woodchuck
  (not signed off): 27 passed; open: routing``, the routing ``top_layer``
  ``tool:`` row alone. The clone's limits are Release 1.0's, without the
  power and area goals, so the goals were not judged in this run.
* ``runs/signoff.csv`` as this run's ``--record`` wrote it equals the
  committed file (the figures of run r20).

Clock tree at slow (``make clock-report``, sign-off's SPEF)
------------------------------------------------------------

This is the tree that the new clock tree work starts from. Late rise
arrivals in ns from the clock edge at the source pin::

    Clock     Group    Sinks  Reg min  Reg max  SRAMs SRAM min SRAM max     Skew
    core_clk  all       4692    2.020    3.375     12    1.974    2.574    1.401
    core_clk  lane0      920    2.190    3.188      3    1.974    2.463    0.999
    core_clk  lane1      919    2.203    3.375      3    2.215    2.574    1.172
    core_clk  lane2      919    2.216    2.981      3    2.190    2.224    0.765
    core_clk  lane3      919    2.361    3.041      3    2.308    2.515    0.679
    core_clk  shared    1015    2.020    3.128      0        -        -    1.108
    pix_clk   all       1095    4.221    4.645      0        -        -    0.424
    head_clk  all         40    1.988    2.197      0        -        -    0.210

    core_clk free tree: 539 registers, 2.183 to 2.923 ns
    Gate of the branch                              Sinks      Min      Max Skew to free
    u_core.u_lane1/u_gate_datapath.u_gate             419    3.150    3.375    1.192
    u_core.u_lane0/u_gate_diffuse.u_gate              139    2.895    3.188    1.005
    u_core.u_parser.g_table[2].u_clock_gate.u_gate     72    2.903    3.128    0.945

Against the clock tree targets of the power and area recovery (``core_clk``
skew at most 0.30 ns within each lane and 0.50 ns over all registers,
insertion at most 3.0 ns, ``pix_clk`` and ``head_clk`` skew at most 0.30 ns),
this tree is over on every ``core_clk`` figure (skew 0.68 to 1.17 ns within
the lanes, 1.40 ns over all, insertion up to 3.375 ns) and on ``pix_clk``
(0.424 ns); ``head_clk`` is within (0.210 ns). Five of the twelve SRAM clock
pins arrive after the earliest register of their lane (lead -0.37 to
-0.01 ns). The clock tree report does not yet judge these targets; nothing
else was run or changed in this record.

r08: ECO trials with the repair of detoured nets
================================================

Trials of the timing ECO on run r06's routed database (``base/5_route.odb``
of that run, equal to run r07's), in a scratch clone, at 6 threads. The
figures are the ECO's own: each round extracts its result as sign-off does
(the same rules, cut resistances and rc-corner scaling) and reports the
worst slack per corner and ``report_check_types -max_slew -max_capacitance
-violators``. Its violations (a pin once for slew and once for capacitance)
are counted below without the 20 pad pins that face the board (40
violations), which sign-off does not judge by Liberty. Run r06's functional
round went from 120 to 71.

Why run r06's functional round left 49 slew and 22 capacitance pins: the
resizer plans on placement estimates, which take a net's wire as the
shortest tree through its pins. Metal1 to Metal4 cannot cross the SRAM rows,
so nets between bands detour through the passages between the macros. On
run r06's final database, 10 to 25% of the nets with a span of 150 um or
more are routed at 1.5 to 2.5 times their span, and the worst net
(``net13274``, the scan enable's fanout buffer ``fanout13275``, a
``sg13g2_buf_1``) has 3,363 um of wire for a tree of about 1,500 um.
repair_design saw 72 slew violations on extracted wires, planned on the
estimate, found it clean and left the worst of them as they were
(``fanout12736/A``: 4.60 ns before, 4.33 ns after).

The ECO now repairs each net that is over a limit on its extracted wires
alone (``flow/scripts/eco_detour.tcl``, ``rsz::repair_net_cmd``), with
margins of 1 - 1/(1.15 x detour) and a maximum wire length of the resizer's
own over the detour, where the detour is the ratio of the net's extracted
to its estimated wire capacitance at the typical corner.

Trial 1: detour repair, then repair_design, setup and hold repair, 15%
least margin, two functional rounds.

.. list-table::
   :header-rows: 1

   * - round
     - setup at slow (ns), estimate in the round
     - extracted after the round: setup at slow, hold at fast (ns)
     - violations after the round
   * - before
     -
     - -1.415, -0.208
     - 120
   * - 1
     - -0.072 after the detour repair, -0.809 after repair_design, +0.152
       after setup repair
     - -0.214, +0.068
     - 78 (the parser's ``low_word`` nets behind new hold buffers, up to
       5.38 ns)
   * - 2
     - -0.214, -1.427 after repair_design, +0.360 after setup repair
     - -0.561, +0.092
     - 3

repair_design counts antenna diodes as fanout (sign-off does not), and
split five nets of eight loads and a diode in round 2 on placement
estimates; run r06's buffer ``fanout15774``, which drove 277 fF on the
core reset's recovery path, came from the same repair. The worst path after
round 2 runs through ``sg13g2_buf_4`` repair buffers of the base flow that
drive 0.47 and 0.58 pF of detoured wire.

Trial 2 (the ECO of commit af31d2c, but for a least margin of 15%): no
repair_design; setup repair without buffer removal or gate cloning, which
join or split routed nets; two functional rounds and a capture round.

.. list-table::
   :header-rows: 1

   * - round
     - changes
     - extracted after the round: setup at slow, hold at fast (ns)
     - violations after the round
   * - before
     -
     - -1.415, -0.208
     - 120
   * - 1, functional
     - 4 clock buffers, 20 SRAM output buffers, 67 nets repaired for their
       detour; 353 cells new, moved or resized
     - +0.139, +0.041
     - 24 (worst 3.83 ns)
   * - 2, functional
     - 13 nets repaired for their detour; 27 cells
     - +0.168, +0.085
     - 3 (lane 1's E write enable 0.62 ns, two of lane 3's T data inputs
       0.60 ns, against 0.595)
   * - 3, capture
     - 2 hold buffers; 29 cells
     - capture mode +2.144, +0.085
     - 3, as before

The three pins left were over by 3% or less, on nets that do not detour
(lane 1's ``error_write`` at a detour of 1.00); their estimated slew was
more than 15% under the extracted one, so the repair found nothing to do.
The ECO's least margin is now 30%.

Sign-off's timing groups on trial 2's finished database (``signoff run
signoff/woodchuck.toml --only slack,clocks,electrical -j 4``, the finish
stage and GDS of the trial without seal ring and fill, with run r06's
pending list in place): setup +0.168 ns at slow, hold +0.085 ns at fast,
recovery met (its pending row now stale), clock slew met, no capacitance
violation, and slew over at slow on the three pins above only (lane 1's E
``A_WEN`` 0.623 ns, lane 3's T ``A_DIN[7]`` 0.605 ns, against 0.595 ns);
none at typical or fast.

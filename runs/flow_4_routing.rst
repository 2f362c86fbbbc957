Global and detailed routing
===========================

Global routing (``flow/grt.tcl``) uses the layer adjustments that keep Metal2 and Metal3
light (0.65 and 0.5, 0.15 above) and routes signals on Metal2 to Metal5, with Metal1 left to
the rails and pin access. Antennas are repaired with ``sg13g2_antennanp`` diodes after global
routing and again after detailed routing. The rows are filled with ``sg13g2_fill_1`` and
``sg13g2_fill_2`` before detailed routing (no decap cells). Detailed routing
(``flow/route.tcl``) runs on 8 threads.

Congestion
----------

Global routing ends without overflow. The initial pass overflowed and 24 extra iterations
cleared it::

   Metal2          553421        108830           19.66%             0 /  0 /  0
   Metal3          914811        199393           21.80%             0 /  0 /  0
   Metal4         1335186        124848            9.35%             0 /  0 /  0
   Metal5         1627600        242986           14.93%             0 /  0 /  0
   Total          4431018        676057           15.26%             0 /  0 /  0

The congestion picture (``build/flow/grt_congestion.png``) shows the highest usage in the
spine between the bank rows, where the vote fan-out and the peak finder sit, and in the table
block north of the top bank row. The buffer channel south of the bottom bank row is lighter.

Clock nets on the upper layers
------------------------------

The first run held every non-leaf clock net to Metal4 and Metal5. Over the banks Metal1 to
Metal4 are blocked, so vertical tree wires detoured, and one tree node took 2.4 ns with
global-route parasitics. The limit was dropped. The trunk keeps its double-width,
double-spacing rule, and the router chooses its layers.

Antennas
--------

After the first detailed route, 27 nets broke the antenna rule although global routing had
left none. The route stage now repeats diode repair and detailed routing until
``check_antennas`` is clean, which took one round (35 diodes) in the second run.

Results
-------

=====================  ==================  ==================
figure                 first route         second route
=====================  ==================  ==================
overflow               0                   0
router markers         0                   0
antenna nets           27                  0
detailed route time    753 s               1,606 s with the antenna round
wire length (global)   5.94 m              6.09 m
=====================  ==================  ==================

With global-route parasitics the tree read 1.44 ns of skew and 4.43 ns of insertion delay in
the second run, against 0.31 ns and 3.45 ns at placement. Extraction of the routed wires
gave a much smaller spread (see the ECO record), so global-route clock figures are not used
to repair.

rc-01: the global-route estimate against the extraction of run route-14
========================================================================

Run grt-07 met setup within 0.9 ps on the global-route estimate, and the same netlist missed by
98.4 ps at SS once routed and extracted (runs route-14 and eco-03). This run puts the two side by
side on one placement: the routed database of run route-14, with its parasitics from the flow's
extraction, against a new global route of that placement with the global-route stage's settings
and the platform's layer RC (scripts of commit b22e3bd, at two threads)::

   FLOW_DIR=build/flow RC_COMPARE_DIR=build/rc_compare openroad -threads 2 scripts/rc_compare.tcl
   python3 scripts/spef_compare.py build/flow/route.spef build/rc_compare/estimate.spef

``make rc-compare`` runs the same two commands; it was not used here, because make would have
restarted the route stage that was running beside it.

What the tools said
-------------------

::

   rc_compare: extracted: worst clk_core setup -98.4 ps, u_scheduler.u_dequeue.desc_chan[0]_reg/QN to u_scheduler.u_update.base[5]_reg/D
   rc_compare: global-route estimate: the same path 7.2 ps, worst setup -5.8 ps
   nets compared: 204020 of 208469 and 208469
   capacitance ratio, all nets: 1.061
   resistance ratio, all nets: 0.898
   capacitance ratio of each net above 1 fF: median 1.093, 10th percentile 0.827, 90th percentile 1.276
   nets above 10 fF: 11082, capacitance ratio 1.142, resistance ratio 0.988

The path, stage by stage (load in fF, output slew and stage delay in ps; the stage delay includes
the wire into the cell)::

   stage                    extracted               estimate
   desc_chan[0]_reg/QN      8.6  114.9  109.8       8.6  115.3  110.8
   hold50971/Y              2.9   25.5   45.8       2.4   23.2   44.6
   place36220/Y            31.8   91.4   41.3      31.2   90.4   41.9
   _161106_/Y               2.1   51.0   75.7       2.4   50.9   70.1
   _236472_/Y              17.6  125.9   62.4      14.6  105.2   57.1
   place27205/Y            22.4   55.7   66.7      19.6   48.7   56.3
   place27180/Y (23 loads) 25.4  166.1   91.4      22.8  149.2   84.2
   place27179/Y (16 loads) 34.2  197.1   79.6      28.5  165.3   77.1
   _238074_/Y               0.8   20.8  125.6       0.8   19.0   97.3
   _238076_/Y              13.7  174.8   86.8      10.3  130.8   71.1
   _238086_/Y               8.0  108.4  112.9       6.5   88.7   94.2
   _238250_/Y               0.5   16.7   54.8       0.5   16.4   51.6
   _238251_/Y               9.4   71.9   54.5       6.9   54.8   49.3
   _238252_/Y               3.7   65.3   34.8       3.7   60.2   30.2
   place18786/Y             5.1   17.1   36.6       7.1   19.8   37.3

The clock reached the launching flop at 454.6 ps extracted and 450.7 ps estimated, and the
capturing flop at 373.1 and 370.2 ps, so the clock tree accounts for 1 ps of the gap.

What it shows
-------------

- **Where the 100 ps go.** The data path takes 106 ps longer extracted. Its nets carry 15 to 35%
  more wire capacitance than the estimate gives them, and the slew that follows costs the next
  cells as much as the wires do. The wire into ``_238074_`` alone (16 loads, 197 ps of slew) costs
  28 ps more.
- **Over the design** the extraction gives 6% more capacitance than the estimate, 9% more on the
  median net and 14% more on the 11,082 nets above 10 fF, with resistance within 1 to 10%. The
  paths that miss run through the tag logic's crowded tiles, whose nets sit at the top of that
  spread.
- **What follows for the flow.** A global-route repair to 0 ps on the platform's layer RC leaves
  about 100 ps for the ECO to find on the routed database. The estimate needs the crowded nets'
  capacitance, or the repair a margin of that size. Run grt-10 tries the first on the database of
  the clock stage of run grt-07.

Lane wire correlation
=====================

The lane's placement and tree stages read setup on wires estimated from placement with the platform's default signal wire (32.3 ohm/um, 0.173 fF/um). On the same netlist the routed lane reads about 100 ps worse, so repair at placement and at the tree stage works on paths that look met. In record r02 the paths from `u_alloc.hold` to `u_alloc.fill[*]` had about 80 ps at placement, and in record r13 they failed by 115 ps after routing.

We compared three databases of one lineage at SS on one corner, two threads, with `scripts/wire_correlation.tcl`:

- placed lane, `build/v2/rpt_lane/place/rpt_lane.odb`, ideal clock
- tree stage, `build/v2/rpt_lane/cts/rpt_lane.odb`, propagated clock, clock wires on M5 as in the tree stage
- routed lane after the ECO, `build/rpt_lane/final/rpt_lane.odb` with sign-off's extraction `build/signoff/rpt_lane/parasitics/SS.spef`

The routed session reproduces sign-off's own figure (`timing/func/SS/sta.tsv` gives `worst max -0.089064`)::

  Found 135 unannotated drivers.
  worst slack max -89.06
  tns max -21556.0

The 135 unannotated drivers are the same in the tree-stage session, so they are not wires that routing added. The tree-stage database is the fair comparison for slack, because the routed one has the tree's skew, and the placed one is the comparison for data-path delay. Data-path delay is the arrival at the endpoint less the launch register's clock arrival, so the ideal and propagated clocks drop out of it. Every figure below is over the 100 worst routed endpoints, looked up by name among the worst 3,000 estimated endpoints, so none was missing.

Cause
-----

Over the 29,269 signal nets that both the tree stage and the routed lane contain, the extracted wire capacitance is 1.25 times the estimate (52.7 pF against 42.3 pF). The ratio is 1.17 to 1.27 in every fanout class, so it is a length and coupling effect rather than slew on high-fanout nets. The routed resistance per unit of wire capacitance is 228 ohm/fF against the estimate's 187 ohm/fF. At the layer table's M2 capacitance (0.185 fF/um) that is 42 ohm/um, between the table's M2 and M3 resistances (46 and 36 ohm/um), while the estimate's single 32.3 ohm/um sits below both.

The worst routed path was traced on the same cells at the tree stage (`CORRELATION_THROUGH` with `place3888/Y _25108_/Y _26960_/Y _31075_/Y place2223/Y`). Only one cell on it was changed by the ECO (`place2223`, BUFx6f from L to SL, which helps). Most of the difference sits on three weak drivers whose nets route about twice as long as their estimate::

  routed      3   18.38  201.17   86.99  576.61 ^ _25108_/Y (OAI21x1_ASAP7_75t_SL)
  estimated   3   10.45  116.60   57.77  544.35 ^ _25108_/Y (OAI21x1_ASAP7_75t_SL)
  routed      2    9.12  124.93   91.65  855.52 ^ _26960_/Y (AND5x1_ASAP7_75t_L)
  estimated   2    4.06   59.79   66.19  753.64 ^ _26960_/Y (AND5x1_ASAP7_75t_L)

.. list-table:: Worst routed path, routed against tree-stage estimate (platform default)
   :header-rows: 1

   * - net (driver)
     - wire cap routed (fF)
     - wire cap estimated (fF)
     - wire delay routed (ps)
     - wire delay estimated (ps)
   * - `_08433_` (`_25108_`, OAI21x1)
     - 16.7
     - 8.5
     - 29.5
     - 9.8
   * - `_10129_` (`_26960_`, AND5x1)
     - 8.1
     - 3.0
     - 9.5
     - 1.6
   * - `net2226` (`place2227`, BUFx6f)
     - 23.0
     - 12.1
     - 50.2
     - 17.8
   * - `net2222` (`place2223`, BUFx6f)
     - 12.8
     - 9.2
     - 20.6
     - 6.8

The data arrival at `u_alloc.fill[0]` on these cells is 1,365 ps routed, 1,156 ps estimated with the default and 1,241 ps with the setting below. The per-stage wire delays come from each pin's latest arrival, so they are close to but not exactly the path's own.

Setting
-------

We tried the platform default, the M2 layer's values, and explicit signal wires. The capacitance was set to the measured 1.25 times the default, and the resistance was scaled from 1.0 to 3.0 times the default with the capacitance held there.

.. list-table:: Tree stage against routed, 100 worst routed endpoints (estimate minus routed, ps)
   :header-rows: 1

   * - signal wire
     - slack error, mean (sd)
     - data delay error, mean (sd)
     - worst slack (routed -89.1)
   * - platform default, 32.3 ohm/um, 0.173 fF/um
     - +101.8 (7.8)
     - -109.4 (10.0)
     - +12.8
   * - layer M2, 46.2 ohm/um, 0.185 fF/um
     - +64.2 (8.2)
     - -72.4 (9.2)
     - -29.3
   * - 32.3 ohm/um, 0.217 fF/um
     - +51.0 (8.9)
     - -57.8 (11.0)
     - -48.3
   * - 48.5 ohm/um, 0.217 fF/um
     - +21.7 (8.8)
     - -30.1 (10.9)
     - -84.9
   * - 52 ohm/um, 0.217 fF/um (chosen)
     - +16.7 (9.3)
     - -24.2 (10.2)
     - -94.2
   * - 56.6 ohm/um, 0.217 fF/um
     - +4.8 (9.5)
     - -13.8 (11.3)
     - -106.8
   * - 64.6 ohm/um, 0.217 fF/um
     - -12.5 (11.4)
     - +2.8 (12.6)
     - -128.8

Rows other than the default and the chosen one were run on the worst 200 estimated endpoints and compared on those of the 100 routed ones that they contained (61 to 90). The chosen line puts the mean within 17 ps and the worst endpoint within 5 ps. Its TNS at the tree stage is -22.7 ns against -21.6 ns routed. A higher resistance brings the data-path delay closer but turns the worst endpoint pessimistic by 18 ps or more.

.. list-table:: Placed lane against routed, 100 worst routed endpoints (estimate minus routed, ps)
   :header-rows: 1

   * - signal wire
     - slack error, mean (sd)
     - data delay error, mean (sd)
     - worst slack (routed -89.1)
   * - platform default
     - +127.9 (11.6)
     - -115.7 (12.6)
     - +7.4
   * - 52 ohm/um, 0.217 fF/um
     - +42.8 (14.7)
     - -31.0 (13.0)
     - -95.8

At placement the slack is still 43 ps optimistic on average, because the ideal clock omits the tree's skew on these paths (the launch register `u_alloc.hold` is clocked 17 ps after `u_alloc.fill[0]`). The data-path delay is 31 ps short, close to the tree stage's 24 ps.

The line for the flow, in `flow/common/setup.tcl` directly after `source $::env(FLOW_PLATFORM_DIR)/setRC.tcl`::

  set_wire_rc -signal -resistance 0.052 -capacitance 0.2167

The units are the libraries' kohm and fF per um. The tree stage's own `set_wire_rc -clock -layer M5` is untouched, and estimates from global routes read the layer table, which this line does not change.

Commands
--------

Each figure comes from one session of the script, with the variables of `build/v2/rpt_lane/env.sh` (the routed session used `build/rpt_lane/env.sh`, which names the same libraries)::

  CORRELATION_DB=build/rpt_lane/final/rpt_lane.odb CORRELATION_SPEF=build/signoff/rpt_lane/parasitics/SS.spef \
    CORRELATION_CLOCK=propagated CORRELATION_TSV=build/correlation/routed.tsv \
    CORRELATION_STAGES=build/correlation/routed_stages.tsv CORRELATION_NETS=build/correlation/routed_nets.tsv \
    openroad -exit -no_init -threads 2 scripts/wire_correlation.tcl

  CORRELATION_DB=build/v2/rpt_lane/cts/rpt_lane.odb CORRELATION_CLOCK=propagated CORRELATION_CLOCK_MODEL=layer:M5 \
    CORRELATION_MODEL=rc:0.052:0.2167 CORRELATION_ENDPOINTS=3000 CORRELATION_ROUTED=build/correlation/routed.tsv \
    CORRELATION_TSV=build/correlation/cts_r16_c125.tsv openroad -exit -no_init -threads 1 scripts/wire_correlation.tcl

The placed runs use `CORRELATION_CLOCK=ideal` and the default clock wire. The net capacitance totals were summed from `routed_nets.tsv` and `cts_default_nets.tsv`, and the routed resistance from the `*RES` sections of the SPEF. With a table of foreign endpoint names (`tests/cases/wire_correlation_foreign.tsv`) the script stops with `u_other.missing_register/D is not in this database`.

Not checked
-----------

- The setting has not been run through the flow. Placement and the tree stage will see heavier wires and will buffer and size more, which changes the netlist that routing gets. The correlation must be measured again on that result.
- The fit rests on one routed lane. The remaining error sits on weak drivers (x1 cells) on nets that route about twice their estimate. A wire model cannot capture this, and we did not try estimates from global routes (`estimate_parasitics -global_routing`) for the repair at the tree stage.
- Routed wire lengths were not measured, because reading the length of a routed wire crashed the tool. The detour and the capacitance per um are therefore inferred from capacitance and resistance ratios.
- Only setup at SS. Hold at FF, and the effect on the top level, were not compared.
- The routed run reads the flow's SS libraries, not sign-off's edited copies of the sequential libraries. Its worst slack matches sign-off's.

Power breakdown of release 1.2
==============================

Release 1.2 signs off at 44.30 mW on the workload test (mode func, corner typ_1p20V_25C). The figures below come
from the recorded whole sign-off of the 1.2 ECO configuration (``build/signoff/trg_chip-eco``, SIGNOFF PASS), its
final netlist ``build/eco/layout/8_eco.v`` and the RTL of ``11c76c9``, exported to a folder of its own before the run.
They were made with::

    make power-breakdown power-breakdown-bad POWER_RUN=build/signoff/trg_chip-eco \
        POWER_NETLIST=build/eco/layout/8_eco.v POWER_SRC=/var/cache/peel-trg/power12/src \
        POWER_OUT=/var/cache/peel-trg/power12/out

``checks/power/load_rates.py`` runs the workload on the RTL through the simulator wrapper and
``checks/power/breakdown.py`` reads the run folder. The script fails on a missing file or report section, a line it
cannot parse, a power check that did not run, or a unit table that does not add up to ``power_mw`` within 0.01 mW.

By class
--------

The sign-off figures of the power check, in mW:

======================  =========
figure                      value
======================  =========
power_mw                   44.303
internal_power_mw          30.429
switching_power_mw         13.862
leakage_power_mw            0.012
clock_power_mw              8.079
sequential_power_mw        24.735
combinational_power_mw     10.193
macro_power_mw              0.992
pad_power_mw                0.303
workload_ns             99975.000
======================  =========

The check notes that the activity comes from a run without cell delays, so glitch power is left out, and that it is
counted from 99312.4 to 199287 ns of the 1303.3 us run (the bench's ``stimulus_start_ns`` and ``stimulus_end_ns``).

By unit
-------

The per-cell power of ``power/instances.tsv`` (152,157 cells) is grouped by hierarchy with array indices folded.
Cells without a hierarchical name are placed as follows:

- A clock buffer or inverter takes the unit of every sink below it. A cell that feeds sinks of several units is a
  shared branch of its root.
- Other logic takes the unit of the flops, gates, macros or pads that its output reaches through logic (35,729
  cells). Where that is more than one unit, it takes the unit of the flops that drive it (511 cells). The rest is
  listed as unattributed logic (0.498 mW).

The table sums to 44.303 mW against ``power_mw`` 44.303 mW.

===================================================  ======  ===========  ==========  ======  =====  =====  ======  ========  ======
unit                                                  flops  clock gates  clock tree   logic   SRAM   pads  spares  physical   total
===================================================  ======  ===========  ==========  ======  =====  =====  ======  ========  ======
u_core.u_datapath.u_dct.g_group[*].g_lane[*].u_lane   3.895        0.053       1.435   4.076  0.000  0.000   0.000     0.000   9.458
u_core.u_datapath.u_window                            5.841        0.017       1.059   0.755  0.000  0.000   0.000     0.000   7.671
u_core.u_datapath.u_shape                             2.507        0.000       0.391   1.645  0.000  0.000   0.000     0.000   4.543
u_core.u_trace.g_pmt[*].g_segment[*].u_sram           1.430        0.000       0.174   0.638  0.992  0.000   0.000     0.000   3.235
u_core.u_datapath.g_pmt[*].u_merge                    2.025        0.000       0.225   0.734  0.000  0.000   0.000     0.000   2.985
clock tree shared (core_clk)                          0.000        0.000       2.889   0.000  0.000  0.000   0.000     0.000   2.889
u_core.u_trace                                        1.695        0.006       0.208   0.126  0.000  0.000   0.000     0.000   2.036
u_core.u_datapath.u_dct                               1.043        0.000       0.117   0.611  0.000  0.000   0.000     0.000   1.771
u_core.u_datapath.g_pmt[*].u_baseline_low             0.930        0.000       0.074   0.429  0.000  0.000   0.000     0.000   1.433
u_core.u_datapath.g_pmt[*].u_baseline_high            0.912        0.000       0.103   0.393  0.000  0.000   0.000     0.000   1.408
u_core.u_mbist                                        0.880        0.000       0.074   0.000  0.000  0.000   0.000     0.000   0.954
u_core.u_crossing                                     0.530        0.013       0.168   0.232  0.000  0.000   0.000     0.000   0.943
u_core.u_datapath.u_tot                               0.626        0.007       0.178   0.003  0.000  0.000   0.000     0.000   0.813
u_core.u_spi                                          0.567        0.000       0.076   0.016  0.000  0.000   0.000     0.000   0.658
unattributed logic                                    0.000        0.000       0.000   0.498  0.000  0.000   0.000     0.000   0.498
u_core.u_timestamp                                    0.433        0.000       0.000   0.010  0.000  0.000   0.000     0.000   0.444
u_core.u_trace.g_raw_slot[*]                          0.304        0.010       0.089   0.007  0.000  0.000   0.000     0.000   0.409
u_core.u_datapath.u_threshold                         0.273        0.000       0.035   0.024  0.000  0.000   0.000     0.000   0.332
pads                                                  0.000        0.000       0.000   0.000  0.000  0.288   0.000     0.000   0.288
u_core.u_capture_pmt2                                 0.123        0.000       0.083   0.064  0.000  0.000   0.000     0.000   0.270
u_core.u_capture_pmt3                                 0.116        0.000       0.066   0.066  0.000  0.000   0.000     0.000   0.247
u_core.u_capture_pmt1                                 0.121        0.000       0.050   0.057  0.000  0.000   0.000     0.000   0.228
u_core.u_regs                                         0.170        0.002       0.000   0.042  0.000  0.000   0.000     0.000   0.214
u_core.u_datapath                                     0.172        0.000       0.000   0.037  0.000  0.000   0.000     0.000   0.209
clock tree shared (adc_clk)                           0.000        0.000       0.198   0.000  0.000  0.000   0.000     0.000   0.198
u_core.u_tap                                          0.039        0.000       0.011   0.000  0.000  0.000   0.000     0.000   0.050
u_core.u_spi.u_input_sync                             0.030        0.000       0.000   0.000  0.000  0.000   0.000     0.000   0.030
u_core.u_crossing.u_toggle_sync                       0.013        0.000       0.000   0.001  0.000  0.000   0.000     0.000   0.014
u_core                                                0.013        0.000       0.000   0.000  0.000  0.000   0.000     0.000   0.013
u_core.u_crossing.u_release_sync                      0.010        0.000       0.000   0.000  0.000  0.000   0.000     0.000   0.010
u_core.u_core_reset                                   0.010        0.000       0.000   0.000  0.000  0.000   0.000     0.000   0.010
clock tree shared (tck)                               0.000        0.000       0.010   0.000  0.000  0.000   0.000     0.000   0.010
u_core.u_timestamp.u_pps_sync                         0.010        0.000       0.000   0.000  0.000  0.000   0.000     0.000   0.010
u_core.u_mbist.u_request_sync                         0.010        0.000       0.000   0.000  0.000  0.000   0.000     0.000   0.010
chip top                                              0.000        0.000       0.006   0.000  0.000  0.000   0.000     0.000   0.006
u_core.u_adc_reset                                    0.004        0.000       0.000   0.000  0.000  0.000   0.000     0.000   0.004
u_core.u_tap.u_status_sync                            0.002        0.000       0.000   0.000  0.000  0.000   0.000     0.000   0.002
u_core.u_tck_reset                                    0.001        0.000       0.000   0.000  0.000  0.000   0.000     0.000   0.001
spare cells                                           0.000        0.000       0.000   0.000  0.000  0.000   0.000     0.000   0.000
physical cells                                        0.000        0.000       0.000   0.000  0.000  0.000   0.000     0.000   0.000
total                                                24.735        0.107       7.719  10.462  0.992  0.288   0.000     0.000  44.303
===================================================  ======  ===========  ==========  ======  =====  =====  ======  ========  ======

By register bank
----------------

A bank is the RTL register name of its flops (bit index and ``$_DFF`` suffix taken off). Every bank of eight or more
flops is listed, ungated banks first. The columns are:

- edge: the CLK pin's toggle rate over 2 x 117.5 MHz, from the sign-off activity
- Q rate: the mean Q change per bit and core_clk cycle, from the same activity
- clock: the root that the CLK net traces back to through the tree, and the gate on the way if there is one
- load: the share of the 11,748 core_clk cycles in the window in which the RTL register took a new value
- enable, duty: the enable named in the RTL for that register and the share of cycles in which it was high, where
  one was set up

The load is a lower bound, since a load that keeps the value is not seen. A bank with a duty never shows more loads
than enable cycles, and ``breakdown.py`` fails if it does.

====================================================  =====  ===================  =====  =====  ======  =====================================================================  ======  ====================  ======
bank                                                  flops  cell                    mW   edge  Q rate  clock                                                                    load  enable                  duty
====================================================  =====  ===================  =====  =====  ======  =====================================================================  ======  ====================  ======
u_datapath.u_dct.coef_value                             192  sdfrbpq_1            0.865  1.000  0.0683  core_clk                                                               0.4183  sum_valid             0.4366
u_datapath.u_shape.a_corrected                          160  sdfrbpq_1            0.709  1.000  0.0674  core_clk                                                               0.1394  coef_valid            0.1455
u_trace.record_seconds                                   96  sdfrbpq_1            0.478  1.000  0.0000  core_clk                                                               0.0000  -                          -
u_datapath.u_shape.b_lower                               84  sdfrbpq_1            0.495  1.000  0.1752  core_clk                                                               0.4174  busy                  0.4364
u_trace.record_cycles                                    81  sdfrbpq_1            0.365  1.000  0.0001  core_clk                                                               0.0005  -                          -
u_datapath.u_shape.b_upper                               70  sdfrbpq_1,sdfrbpq_2  0.382  1.000  0.1048  core_clk                                                               0.4174  busy                  0.4364
u_datapath.u_shape.b_corrected                           64  sdfrbpq_1,sdfrbpq_2  0.413  1.000  0.2067  core_clk                                                               0.4174  busy                  0.4364
u_datapath.u_threshold.over_run                          48  sdfrbpq_1            0.240  1.000  0.0031  core_clk                                                               0.0410  s3_valid              0.3401
u_datapath.u_shape.a_magnitude                           32  sdfrbpq_1,sdfrbpq_2  0.151  1.000  0.0493  core_clk                                                               0.1394  coef_valid            0.1455
u_mbist.bist_data                                        32  sdfrbpq_1,sdfrbpq_2  0.160  1.000  0.0000  core_clk                                                               0.0000  -                          -
u_mbist.expected                                         32  sdfrbpq_1            0.161  1.000  0.0000  core_clk                                                               0.0000  -                          -
u_mbist.expected_macro                                   32  sdfrbpq_1            0.160  1.000  0.0000  core_clk                                                               0.0000  -                          -
u_regs.read_register                                     32  sdfrbpq_1            0.153  1.000  0.0009  core_clk                                                               0.0026  -                          -
u_tap.idcode_shift                                       32  dfrbpq_1             0.017  0.085  0.0000  tck                                                                    0.0000  -                          -
u_timestamp.pps_count                                    32  sdfrbpq_1            0.160  1.000  0.0000  core_clk                                                               0.0000  pps_edge              0.0000
u_trace.g_pmt[0].g_segment[0].u_sram.read_data           32  sdfrbpq_1            0.159  1.000  0.0000  core_clk                                                               0.0000  -                          -
u_trace.g_pmt[0].g_segment[1].u_sram.read_data           32  sdfrbpq_1            0.160  1.000  0.0000  core_clk                                                               0.0000  -                          -
u_trace.g_pmt[0].g_segment[2].u_sram.read_data           32  sdfrbpq_1            0.159  1.000  0.0000  core_clk                                                               0.0000  -                          -
u_trace.g_pmt[1].g_segment[0].u_sram.read_data           32  sdfrbpq_1            0.159  1.000  0.0000  core_clk                                                               0.0000  -                          -
u_trace.g_pmt[1].g_segment[1].u_sram.read_data           32  sdfrbpq_1            0.159  1.000  0.0000  core_clk                                                               0.0000  -                          -
u_trace.g_pmt[1].g_segment[2].u_sram.read_data           32  sdfrbpq_1            0.159  1.000  0.0000  core_clk                                                               0.0000  -                          -
u_trace.g_pmt[2].g_segment[0].u_sram.read_data           32  sdfrbpq_1            0.159  1.000  0.0000  core_clk                                                               0.0000  -                          -
u_trace.g_pmt[2].g_segment[1].u_sram.read_data           32  sdfrbpq_1            0.159  1.000  0.0000  core_clk                                                               0.0000  -                          -
u_trace.g_pmt[2].g_segment[2].u_sram.read_data           32  sdfrbpq_1            0.156  1.000  0.0001  core_clk                                                               0.0003  -                          -
u_spi.shift_out                                          31  sdfrbpq_1            0.141  1.000  0.0087  core_clk                                                               0.0308  -                          -
u_trace.record_words                                     30  sdfrbpq_1            0.132  1.000  0.0001  core_clk                                                               0.0004  -                          -
u_timestamp.cycle_count                                  27  sdfrbpq_1            0.132  1.000  0.0741  core_clk                                                               1.0000  -                          -
u_timestamp.last_second                                  27  sdfrbpq_1            0.137  1.000  0.0000  core_clk                                                               0.0000  pps_edge              0.0000
u_trace.record_end                                       27  sdfrbpq_1            0.115  1.000  0.0001  core_clk                                                               0.0005  -                          -
u_tap.mbist_shift                                        26  dfrbpq_1             0.014  0.085  0.0000  tck                                                                    0.0000  -                          -
u_datapath.g_pmt[0].u_baseline_high.base                 24  sdfrbpq_1            0.123  1.000  0.1320  core_clk                                                               0.3049  s3_valid && !s3_hold  0.3148
u_datapath.g_pmt[0].u_baseline_high.s3_delta             24  sdfrbpq_1            0.122  1.000  0.1480  core_clk                                                               0.3032  s2_valid              0.3402
u_datapath.g_pmt[0].u_baseline_low.base                  24  sdfrbpq_1            0.122  1.000  0.1300  core_clk                                                               0.3017  s3_valid && !s3_hold  0.3148
u_datapath.g_pmt[0].u_baseline_low.s3_delta              24  sdfrbpq_1            0.123  1.000  0.1507  core_clk                                                               0.3237  s2_valid              0.3402
u_datapath.g_pmt[1].u_baseline_high.base                 24  sdfrbpq_1            0.124  1.000  0.1317  core_clk                                                               0.3060  s3_valid && !s3_hold  0.3158
u_datapath.g_pmt[1].u_baseline_high.s3_delta             24  sdfrbpq_1            0.122  1.000  0.1470  core_clk                                                               0.3045  s2_valid              0.3402
u_datapath.g_pmt[1].u_baseline_low.base                  24  sdfrbpq_1            0.134  1.000  0.1322  core_clk                                                               0.3070  s3_valid && !s3_hold  0.3158
u_datapath.g_pmt[1].u_baseline_low.s3_delta              24  sdfrbpq_1            0.123  1.000  0.1504  core_clk                                                               0.3280  s2_valid              0.3402
u_datapath.g_pmt[2].u_baseline_high.base                 24  sdfrbpq_1            0.126  1.000  0.1339  core_clk                                                               0.3092  s3_valid && !s3_hold  0.3165
u_datapath.g_pmt[2].u_baseline_high.s3_delta             24  sdfrbpq_1            0.123  1.000  0.1506  core_clk                                                               0.3075  s2_valid              0.3402
u_datapath.g_pmt[2].u_baseline_low.base                  24  sdfrbpq_1,sdfrbpq_2  0.129  1.000  0.1329  core_clk                                                               0.3083  s3_valid && !s3_hold  0.3165
u_datapath.g_pmt[2].u_baseline_low.s3_delta              24  sdfrbpq_1            0.124  1.000  0.1519  core_clk                                                               0.3283  s2_valid              0.3402
u_datapath.u_shape.lower_operand                         20  sdfrbpq_1,sdfrbpq_2  0.138  1.000  0.2328  core_clk                                                               0.5819  coef_valid || busy    0.5819
u_datapath.u_shape.upper_operand                         20  sdfrbpq_1,sdfrbpq_2  0.116  1.000  0.1455  core_clk                                                               0.5819  coef_valid || busy    0.5819
u_datapath.g_pmt[0].u_merge.s2_product                   19  sdfrbpq_1            0.099  1.000  0.1537  core_clk                                                               0.3166  s1_valid              0.3402
u_datapath.g_pmt[0].u_merge.s3_merged                    19  sdfrbpq_1            0.110  1.000  0.1533  core_clk                                                               0.3195  s2_valid              0.3402
u_datapath.g_pmt[1].u_merge.s2_product                   19  sdfrbpq_1            0.097  1.000  0.1515  core_clk                                                               0.3205  s1_valid              0.3402
u_datapath.g_pmt[1].u_merge.s3_merged                    19  sdfrbpq_1,sdfrbpq_2  0.111  1.000  0.1510  core_clk                                                               0.3195  s2_valid              0.3402
u_datapath.g_pmt[2].u_merge.s2_product                   19  sdfrbpq_1            0.098  1.000  0.1538  core_clk                                                               0.3209  s1_valid              0.3402
u_datapath.g_pmt[2].u_merge.s3_merged                    19  sdfrbpq_1,sdfrbpq_2  0.109  1.000  0.1547  core_clk                                                               0.3217  s2_valid              0.3402
u_spi.bus_write_data                                     18  sdfrbpq_1            0.085  1.000  0.0001  core_clk                                                               0.0004  -                          -
u_spi.shift_in                                           17  sdfrbpq_1            0.081  1.000  0.0057  core_clk                                                               0.0391  -                          -
u_spi.address                                            16  sdfrbpq_1            0.075  1.000  0.0004  core_clk                                                               0.0037  -                          -
u_spi.bus_address                                        16  sdfrbpq_1,sdfrbpq_2  0.076  1.000  0.0003  core_clk                                                               0.0032  -                          -
u_trace.lost                                             16  sdfrbpq_1            0.080  1.000  0.0000  core_clk                                                               0.0000  -                          -
u_datapath.g_pmt[0].u_merge.s1_diff_high                 13  sdfrbpq_1            0.068  1.000  0.1468  core_clk                                                               0.2972  s0_valid              0.3402
u_datapath.g_pmt[0].u_merge.s1_diff_low                  13  sdfrbpq_1            0.068  1.000  0.1540  core_clk                                                               0.3166  s0_valid              0.3402
u_datapath.g_pmt[0].u_merge.s2_diff_high                 13  sdfrbpq_1            0.066  1.000  0.1468  core_clk                                                               0.2972  s1_valid              0.3402
u_datapath.g_pmt[1].u_merge.s1_diff_high                 13  sdfrbpq_1            0.066  1.000  0.1474  core_clk                                                               0.2987  s0_valid              0.3402
u_datapath.g_pmt[1].u_merge.s1_diff_low                  13  sdfrbpq_1            0.072  1.000  0.1523  core_clk                                                               0.3205  s0_valid              0.3402
u_datapath.g_pmt[1].u_merge.s2_diff_high                 13  sdfrbpq_1            0.068  1.000  0.1474  core_clk                                                               0.2987  s1_valid              0.3402
u_datapath.g_pmt[2].u_merge.s1_diff_high                 13  sdfrbpq_1            0.068  1.000  0.1489  core_clk                                                               0.3016  s0_valid              0.3402
u_datapath.g_pmt[2].u_merge.s1_diff_low                  13  sdfrbpq_1            0.073  1.000  0.1534  core_clk                                                               0.3209  s0_valid              0.3402
u_datapath.g_pmt[2].u_merge.s2_diff_high                 13  sdfrbpq_1            0.069  1.000  0.1489  core_clk                                                               0.3016  s1_valid              0.3402
u_capture_pmt1.sample_high                               12  sdfrbpq_1            0.039  0.340  0.1429  adc_clk                                                                0.2872  -                          -
u_capture_pmt1.sample_low                                12  sdfrbpq_1            0.040  0.340  0.1513  adc_clk                                                                0.3161  -                          -
u_capture_pmt2.sample_high                               12  sdfrbpq_1            0.041  0.340  0.1435  adc_clk                                                                0.2848  -                          -
u_capture_pmt2.sample_low                                12  sdfrbpq_1            0.042  0.340  0.1520  adc_clk                                                                0.3161  -                          -
u_capture_pmt3.sample_high                               12  sdfrbpq_1            0.035  0.340  0.1442  adc_clk                                                                0.2883  -                          -
u_capture_pmt3.sample_low                                12  sdfrbpq_1            0.040  0.340  0.1524  adc_clk                                                                0.3160  -                          -
u_datapath.g_pmt[0].u_baseline_high.base_lag             12  sdfrbpq_1            0.057  1.000  0.1133  core_clk                                                               0.2934  s3_valid              0.3401
u_datapath.g_pmt[0].u_baseline_low.base_lag              12  sdfrbpq_1            0.058  1.000  0.1117  core_clk                                                               0.2901  s3_valid              0.3401
u_datapath.g_pmt[0].u_merge.s1_high                      12  sdfrbpq_1            0.061  1.000  0.1430  core_clk                                                               0.2873  s0_valid              0.3402
u_datapath.g_pmt[0].u_merge.s1_low                       12  sdfrbpq_1            0.061  1.000  0.1513  core_clk                                                               0.3161  s0_valid              0.3402
u_datapath.g_pmt[0].u_merge.s2_high                      12  sdfrbpq_1            0.062  1.000  0.1430  core_clk                                                               0.2873  s1_valid              0.3402
u_datapath.g_pmt[0].u_merge.s2_low                       12  sdfrbpq_1            0.063  1.000  0.1513  core_clk                                                               0.3161  s1_valid              0.3402
u_datapath.g_pmt[1].u_baseline_high.base_lag             12  sdfrbpq_1            0.057  1.000  0.1122  core_clk                                                               0.2944  s3_valid              0.3401
u_datapath.g_pmt[1].u_baseline_low.base_lag              12  sdfrbpq_1            0.059  1.000  0.1126  core_clk                                                               0.2959  s3_valid              0.3401
u_datapath.g_pmt[1].u_merge.s1_high                      12  sdfrbpq_1            0.061  1.000  0.1435  core_clk                                                               0.2849  s0_valid              0.3402
u_datapath.g_pmt[1].u_merge.s1_low                       12  sdfrbpq_1            0.061  1.000  0.1520  core_clk                                                               0.3162  s0_valid              0.3402
u_datapath.g_pmt[1].u_merge.s2_high                      12  sdfrbpq_1            0.062  1.000  0.1435  core_clk                                                               0.2849  s1_valid              0.3402
u_datapath.g_pmt[1].u_merge.s2_low                       12  sdfrbpq_1            0.062  1.000  0.1520  core_clk                                                               0.3162  s1_valid              0.3402
u_datapath.g_pmt[2].u_baseline_high.base_lag             12  sdfrbpq_1            0.058  1.000  0.1143  core_clk                                                               0.2975  s3_valid              0.3401
u_datapath.g_pmt[2].u_baseline_low.base_lag              12  sdfrbpq_1            0.058  1.000  0.1129  core_clk                                                               0.2959  s3_valid              0.3401
u_datapath.g_pmt[2].u_merge.s1_high                      12  sdfrbpq_1            0.061  1.000  0.1442  core_clk                                                               0.2884  s0_valid              0.3402
u_datapath.g_pmt[2].u_merge.s1_low                       12  sdfrbpq_1            0.061  1.000  0.1525  core_clk                                                               0.3161  s0_valid              0.3402
u_datapath.g_pmt[2].u_merge.s2_high                      12  sdfrbpq_1            0.062  1.000  0.1442  core_clk                                                               0.2884  s1_valid              0.3402
u_datapath.g_pmt[2].u_merge.s2_low                       12  sdfrbpq_1            0.064  1.000  0.1525  core_clk                                                               0.3161  s1_valid              0.3402
u_trace.target_words                                     10  sdfrbpq_1            0.044  1.000  0.0580  core_clk                                                               0.2909  -                          -
u_mbist.address_count                                     9  sdfrbpq_1            0.045  1.000  0.0000  core_clk                                                               0.0000  -                          -
u_mbist.address_macro                                     9  sdfrbpq_1            0.045  1.000  0.0000  core_clk                                                               0.0000  -                          -
u_mbist.bist_address                                      9  sdfrbpq_1            0.045  1.000  0.0000  core_clk                                                               0.0000  -                          -
u_mbist.compare_address                                   9  sdfrbpq_1            0.045  1.000  0.0000  core_clk                                                               0.0000  -                          -
u_mbist.fail_flags                                        9  sdfrbpq_1            0.045  1.000  0.0000  core_clk                                                               0.0000  -                          -
u_mbist.first_address                                     9  sdfrbpq_1            0.045  1.000  0.0000  core_clk                                                               0.0000  -                          -
u_trace.delay_remaining                                   9  sdfrbpq_1            0.039  1.000  0.0499  core_clk                                                               0.2247  -                          -
u_trace.record_types                                      9  sdfrbpq_1            0.038  1.000  0.0002  core_clk                                                               0.0013  -                          -
u_trace.write_address                                     9  sdfrbpq_1            0.041  1.000  0.0754  core_clk                                                               0.3401  -                          -
u_spi.command                                             8  sdfrbpq_1            0.038  1.000  0.0006  core_clk                                                               0.0028  -                          -
u_datapath.u_window.window                              912  sdfrbpq_1            1.119  0.049  0.0225  core_clk via u_datapath.u_window.u_window_gate                         0.0466  -                          -
u_datapath.u_window.history                             855  sdfrbpq_1            2.244  0.340  0.1530  core_clk via u_datapath.u_window.u_history_gate                        0.3259  -                          -
u_datapath.u_tot.history                                360  sdfrbpq_1            0.589  0.340  0.0040  core_clk via u_datapath.u_tot.u_history_gate                           0.2488  -                          -
u_datapath.u_window.difference_reg                      160  sdfrbpq_1,sdfrbpq_2  1.239  0.922  0.4177  core_clk via u_datapath.u_window.u_pair_gate                           0.8791  -                          -
u_datapath.u_window.sum_reg                             160  sdfrbpq_1,sdfrbpq_2  1.235  0.922  0.4166  core_clk via u_datapath.u_window.u_pair_gate                           0.8825  -                          -
u_trace.write_word                                       96  sdfrbpq_1,sdfrbpq_2  0.234  0.340  0.1114  core_clk via u_trace.u_write_gate                                      0.3167  -                          -
u_trace.g_raw_slot[0].slot_value                         73  sdfrbpq_1            0.101  0.113  0.0490  core_clk via u_trace.g_raw_slot[0].u_raw_gate                          0.1056  -                          -
u_trace.g_raw_slot[1].slot_value                         73  sdfrbpq_1            0.102  0.113  0.0492  core_clk via u_trace.g_raw_slot[1].u_raw_gate                          0.1056  -                          -
u_trace.g_raw_slot[2].slot_value                         73  sdfrbpq_1            0.101  0.113  0.0490  core_clk via u_trace.g_raw_slot[2].u_raw_gate                          0.1056  -                          -
u_crossing.bank0                                         72  sdfrbpq_1            0.119  0.170  0.0745  adc_clk via u_crossing.u_bank0_gate                                    0.1584  -                          -
u_crossing.bank1                                         72  sdfrbpq_1            0.118  0.170  0.0745  adc_clk via u_crossing.u_bank1_gate                                    0.1584  -                          -
u_regs.threshold                                         54  sdfrbpq_1            0.002  0.000  0.0000  core_clk via u_regs.u_config_gate                                      0.0000  -                          -
u_regs.shape_lower                                       50  sdfrbpq_1            0.000  0.000  0.0000  core_clk via u_regs.u_config_gate                                      0.0000  -                          -
u_regs.shape_upper                                       50  sdfrbpq_1            0.001  0.000  0.0000  core_clk via u_regs.u_config_gate                                      0.0000  -                          -
u_crossing.s0_high                                       36  sdfrbpq_1            0.121  0.340  0.1436  core_clk via u_crossing.u_s0_gate                                      0.2998  -                          -
u_crossing.s0_low                                        36  sdfrbpq_1            0.114  0.340  0.1520  core_clk via u_crossing.u_s0_gate                                      0.3167  -                          -
u_datapath.u_dct.g_group[0].g_lane[0].u_lane.acc         32  sdfrbpq_1            0.232  0.922  0.3376  core_clk via u_datapath.u_dct.g_group[0].g_lane[0].u_lane.u_lane_gate  0.8805  -                          -
u_datapath.u_dct.g_group[0].g_lane[1].u_lane.acc         32  sdfrbpq_1            0.246  0.922  0.4029  core_clk via u_datapath.u_dct.g_group[0].g_lane[1].u_lane.u_lane_gate  0.8785  -                          -
u_datapath.u_dct.g_group[0].g_lane[2].u_lane.acc         32  sdfrbpq_1            0.251  0.922  0.3996  core_clk via u_datapath.u_dct.g_group[0].g_lane[2].u_lane.u_lane_gate  0.8772  -                          -
u_datapath.u_dct.g_group[0].g_lane[3].u_lane.acc         32  sdfrbpq_1            0.237  0.922  0.3957  core_clk via u_datapath.u_dct.g_group[0].g_lane[3].u_lane.u_lane_gate  0.8718  -                          -
u_datapath.u_dct.g_group[1].g_lane[0].u_lane.acc         32  sdfrbpq_1            0.236  0.922  0.3405  core_clk via u_datapath.u_dct.g_group[1].g_lane[0].u_lane.u_lane_gate  0.9101  -                          -
u_datapath.u_dct.g_group[1].g_lane[1].u_lane.acc         32  sdfrbpq_1            0.247  0.922  0.4023  core_clk via u_datapath.u_dct.g_group[1].g_lane[1].u_lane.u_lane_gate  0.9099  -                          -
u_datapath.u_dct.g_group[1].g_lane[2].u_lane.acc         32  sdfrbpq_1            0.249  0.922  0.4114  core_clk via u_datapath.u_dct.g_group[1].g_lane[2].u_lane.u_lane_gate  0.9088  -                          -
u_datapath.u_dct.g_group[1].g_lane[3].u_lane.acc         32  sdfrbpq_1            0.259  0.922  0.4250  core_clk via u_datapath.u_dct.g_group[1].g_lane[3].u_lane.u_lane_gate  0.9077  -                          -
u_datapath.u_dct.g_group[0].g_lane[0].u_lane.product     30  sdfrbpq_1            0.230  0.922  0.4252  core_clk via u_datapath.u_dct.g_group[0].g_lane[0].u_lane.u_lane_gate  0.8799  -                          -
u_datapath.u_dct.g_group[0].g_lane[1].u_lane.product     30  sdfrbpq_1            0.241  0.922  0.4326  core_clk via u_datapath.u_dct.g_group[0].g_lane[1].u_lane.u_lane_gate  0.8801  -                          -
u_datapath.u_dct.g_group[0].g_lane[2].u_lane.product     30  sdfrbpq_1            0.243  0.922  0.4239  core_clk via u_datapath.u_dct.g_group[0].g_lane[2].u_lane.u_lane_gate  0.8784  -                          -
u_datapath.u_dct.g_group[0].g_lane[3].u_lane.product     30  sdfrbpq_1            0.226  0.922  0.4279  core_clk via u_datapath.u_dct.g_group[0].g_lane[3].u_lane.u_lane_gate  0.8745  -                          -
u_datapath.u_dct.g_group[1].g_lane[0].u_lane.product     30  sdfrbpq_1            0.259  0.922  0.4387  core_clk via u_datapath.u_dct.g_group[1].g_lane[0].u_lane.u_lane_gate  0.9101  -                          -
u_datapath.u_dct.g_group[1].g_lane[1].u_lane.product     30  sdfrbpq_1            0.250  0.922  0.4219  core_clk via u_datapath.u_dct.g_group[1].g_lane[1].u_lane.u_lane_gate  0.9101  -                          -
u_datapath.u_dct.g_group[1].g_lane[2].u_lane.product     30  sdfrbpq_1            0.230  0.922  0.4250  core_clk via u_datapath.u_dct.g_group[1].g_lane[2].u_lane.u_lane_gate  0.9096  -                          -
u_datapath.u_dct.g_group[1].g_lane[3].u_lane.product     30  sdfrbpq_1            0.254  0.922  0.4388  core_clk via u_datapath.u_dct.g_group[1].g_lane[3].u_lane.u_lane_gate  0.9050  -                          -
u_datapath.u_tot.count                                   21  sdfrbpq_1            0.033  0.340  0.0121  core_clk via u_datapath.u_tot.u_history_gate                           0.0688  -                          -
u_regs.freeze_limit                                      16  sdfrbpq_1,sdfrbpq_2  0.000  0.000  0.0000  core_clk via u_regs.u_config_gate                                      0.0000  -                          -
u_regs.shape_min                                         16  sdfrbpq_1            0.000  0.000  0.0000  core_clk via u_regs.u_config_gate                                      0.0000  -                          -
u_regs.sat_level                                         12  sdfrbpq_1            0.000  0.000  0.0000  core_clk via u_regs.u_config_gate                                      0.0000  -                          -
u_regs.gain_ratio                                        10  sdfrbpq_1,sdfrbpq_2  0.000  0.000  0.0000  core_clk via u_regs.u_config_gate                                      0.0000  -                          -
u_regs.post_delay                                         9  sdfrbpq_1            0.001  0.000  0.0000  core_clk via u_regs.u_config_gate                                      0.0000  -                          -
u_trace.write_address_q                                   9  sdfrbpq_1            0.019  0.340  0.0754  core_clk via u_trace.u_write_gate                                      0.3401  -                          -
====================================================  =====  ===================  =====  =====  ======  =====================================================================  ======  ====================  ======

The 156 banks of fewer than eight flops hold 266 flops and 1.152 mW.

Clock tree
----------

The tree has 1,161 buffers and inverters at 7.719 mW, of which 1,024 cells at 7.227 mW are on core_clk. Above the
gates there are 14 cells at 0.463 mW. Most leaf buffers of the ungated flops feed several banks (351 cells, 3.620
mW), so only a few leaves belong to a single bank.

==============================================================  =====  =====
branch                                                          cells     mW
==============================================================  =====  =====
core_clk, root to gates and shared                                 14  0.463
below u_crossing.u_s0_gate                                         17  0.100
below u_datapath.u_dct.g_group[0].g_lane[0].u_lane.u_lane_gate     12  0.149
below u_datapath.u_dct.g_group[0].g_lane[1].u_lane.u_lane_gate     13  0.168
below u_datapath.u_dct.g_group[0].g_lane[2].u_lane.u_lane_gate     14  0.173
below u_datapath.u_dct.g_group[0].g_lane[3].u_lane.u_lane_gate     14  0.189
below u_datapath.u_dct.g_group[1].g_lane[0].u_lane.u_lane_gate     12  0.227
below u_datapath.u_dct.g_group[1].g_lane[1].u_lane.u_lane_gate     12  0.185
below u_datapath.u_dct.g_group[1].g_lane[2].u_lane.u_lane_gate     12  0.163
below u_datapath.u_dct.g_group[1].g_lane[3].u_lane.u_lane_gate     12  0.180
below u_datapath.u_tot.u_history_gate                              56  0.178
below u_datapath.u_window.u_history_gate                          156  0.501
below u_datapath.u_window.u_pair_gate                              47  0.485
below u_datapath.u_window.u_window_gate                           151  0.073
below u_regs.u_config_gate                                         48  0.000
below u_trace.g_raw_slot[0].u_raw_gate                             14  0.030
below u_trace.g_raw_slot[1].u_raw_gate                             14  0.030
below u_trace.g_raw_slot[2].u_raw_gate                             13  0.029
below u_trace.u_write_gate                                         19  0.087
ungated leaves of u_datapath.u_dct.coef_value                       8  0.064
ungated leaves of u_datapath.u_threshold.over_run                   4  0.035
ungated leaves of u_datapath.u_shape.b_lower                        2  0.019
ungated leaves of u_mbist.bist_data                                 2  0.016
ungated leaves of u_datapath.u_shape.a_magnitude                    1  0.011
ungated leaves of u_datapath.u_shape.b_upper                        1  0.010
ungated leaves of u_trace.lost                                      1  0.009
ungated leaves of u_datapath.g_pmt[0].u_merge.s2_product            1  0.008
ungated leaves of u_datapath.g_pmt[1].u_baseline_low.s3_delta       1  0.008
ungated leaves of u_datapath.u_shape.a_corrected                    1  0.008
ungated leaves of u_datapath.u_shape.upper_operand                  1  0.008
ungated leaves shared by banks or macros                          351  3.620
adc_clk                                                           118  0.471
tck                                                                19  0.021
==============================================================  =====  =====

Estimated saving
----------------

Derivation of the idle-edge cost: 823 ungated core_clk flops had neither D nor Q change in the window but saw every
edge (the MBIST, the SRAM read registers, the event records, the 1PPS registers and others). Their mean power is
5.01 uW per flop at 117.5 MHz, which is 42.6 fJ per edge. Gating a bank saves (1 - rate) of that for each flop, and
(1 - rate) of the power of the leaf buffers that feed that bank alone. The rate is the enable duty where one was
measured, else the load rate. A change also takes its banks of fewer than eight flops, since its gate stops them
too. A new gate cell costs about 5.3 uW (mean of the 20 existing gates), which is not taken off.

===================  =====  =====  ========  =========  =====  ==========
change               banks  flops  flops mW  leaves mW     mW  at 0.05 mW
===================  =====  =====  ========  =========  =====  ==========
merge                   36    384     1.268      0.006  1.274        keep
baselines               18    360     1.207      0.005  1.212        keep
DCT coefficients         1    192     0.542      0.036  0.578        keep
shape                   21    469     1.591      0.036  1.627        keep
event records            5    243     1.216      0.000  1.216        keep
SRAM read registers      9    288     1.442      0.000  1.442        keep
MBIST                   27    178     0.891      0.016  0.907        keep
SPI                     16    128     0.624      0.000  0.624        keep
1PPS                     3     60     0.300      0.000  0.300        keep
over-run                 1     48     0.159      0.023  0.182        keep
threshold                3      7     0.030      0.000  0.030         cut
other                    6    103     0.340      0.009  0.349        keep
total                  146   2460     9.610      0.131  9.741
===================  =====  =====  ========  =========  =====  ==========

The changes, at the cut of 0.05 mW:

- Merge, 384 flops: 1.27 mW, kept. The three stage enables (``s0_valid``, ``s1_valid``, ``s2_valid``) are high in
  34.0% of the cycles.
- Baselines, 360 flops: 1.21 mW, kept, on ``s2_valid``, ``s3_valid && !s3_hold`` and ``s3_valid``.
- DCT coefficients, 192 flops: 0.58 mW, kept, on ``sum_valid`` (43.7%). Each coefficient word loads only on its own
  step, so a gate per word would save more. That was not estimated.
- Shape, 469 flops: 1.63 mW, kept, on ``coef_valid`` (14.6%), ``busy`` (43.6%) and ``coef_valid || busy`` (58.2%).
- Event records, 243 flops: 1.22 mW, kept. This is an upper bound. No enable was measured, because the records
  load inside a loop over segments. ``record_seconds`` never changes in the window because ``pps_count`` does not,
  so it loads the same value at every event.
- SRAM read registers, 288 flops: 1.44 mW, kept. This is an upper bound. In the RTL, ``read_data`` loads every cycle
  with no enable, and its value changes only after a read. A gate needs a new enable (the read strobe one cycle
  late).
- MBIST, 178 flops: 0.91 mW, kept. The MBIST does not run in the workload.
- SPI, 128 flops: 0.62 mW, kept, from the load rates (upper bound).
- 1PPS, 60 flops: 0.30 mW, kept, on ``pps_edge``, which never rises in the window.
- Over-run, 48 flops: 0.18 mW, kept, on ``s3_valid`` (34.0%). The counters change in only 4.1% of the cycles,
  because they hold zero while the channel is under threshold. A narrower enable would save up to 0.26 mW.
- Threshold, other banks of ``u_threshold``: 7 flops, 0.03 mW, cut.
- Other ungated banks of eight or more (``u_regs.read_register``, ``u_trace.lost``, ``target_words``,
  ``delay_remaining``, ``write_address``, ``u_timestamp.cycle_count``): 0.35 mW in all, not planned.

The ten planned changes that are kept come to 9.36 mW, about 21% of 44.30 mW, and all listed banks to 9.74 mW.
This is an estimate from one run.

Limits and checks
-----------------

- The load rate counts the cycles in which any bit of the RTL register differs from the cycle before. The probe
  samples on the falling core_clk edge after each rising edge in the window. Loads that keep the value are not
  seen, so where no enable was measured the saving is an upper bound. adc_clk and tck banks are counted per
  core_clk cycle too.
- The RTL run and the sign-off run use the same bench, test and window (99312.4 to 199287.4 ns, 11,748 core_clk
  cycles). The two runs are not compared bit by bit. Each gated bank has a load rate below its edge rate from the
  sign-off activity (``u_window.window`` 0.047 against 0.049, ``difference_reg`` 0.879 against 0.922), as it must.
- The first probe read a packed array's flat netlist bit names as RTL word selects. ``coef_value`` then showed a
  load in every cycle while ``sum_valid`` was high in only 43.7%, and the enable check failed. The probe now reads
  such a register whole. No other bank's figure changed.
- The estimate leaves out the enable logic, the gates' own power, a tree rebuilt around new gates, and glitch power.
  No gated netlist was built or signed off.
- The bad cases ran on copies of the run folder, each with one fault in ``instances.tsv``. All three failed as
  expected::

      FAIL power breakdown: .../bad/garbled/power/instances.tsv:5000: cannot parse line: FILLER_120_191 ...
      FAIL power breakdown: 1000 netlist instances have no power, first u_core.u_trace.g_pmt[2].g_segment[0]...
      FAIL power breakdown: instances.tsv sums to 44.4033 mW, the report gives power_mw 44.3033 mW

  By hand, a report with the power status set to ``not run``, a report without the power section, and a missing run
  folder also failed, with ``the power check did not run``, ``report.json has no checks.power section`` and
  ``missing file``.

Power breakdown, release 1.1
============================

These are the power figures of the release 1.1 layouts of ``lrp_rx`` and ``lrp_top``,
split by cell class, master, unit and register group. They come from sign-off's power
check in the release 1.1 run of commit a79fda1: OpenSTA at the typical corner
(typ_1p20V_25C) on that corner's SPEF, with the pin activity of the workload run (543
words, 504.6 us at 7.14 ns). We wrote the tables with::

    python3 flow/scripts/power_breakdown.py --signoff build/signoff/lrp_rx --signoff build/signoff/lrp_top --out runs/power_breakdown_1_1.rst

and put this text above them.

The partition's figures are for one instance. The top's power_mw of 169.589 mW takes in the
four ``lrp_rx`` instances at the partition run's 35.331 mW each, 141.325 mW in all. The top's
instance table gives them no power, so its class, master and unit tables cover the top's
own 28.263 mW.

Findings
--------

- The clock tree takes 19.143 of the partition's 35.331 mW (54%), and 16.445 of the top's
  own 28.263 mW. Almost all of it is in ``sg13g2_buf_16`` tree cells, 1,590 in the partition
  (18.568 mW) and 723 at the top (16.176 mW).
- The 2,098 ungated registers of the partition draw 12.506 mW, about 6 uW a flop, 12.253 mW of it
  internal power, which at this little data activity is the clock's. The largest groups load rarely. Data activity
  is under 0.1 for every group in the table, and 0.0028 for ``u_segment.sums`` (224 flops,
  1.167 mW). These groups are where clock gating pays.
- The 20 gated banks of ``u_profile`` (2,560 flops) are clocked in 0.14% of cycles and draw
  1.561 mW, 0.61 uW a flop. Each bank is 0.077 mW, so none is among the 30 groups shown.
- The top has no clock gates. Its 2,552 registers, 653 of them on ``ring_clk``, are all
  clocked every cycle of their clock and draw 11.237 mW. ``u_scheduler`` is the largest unit
  at 5.497 mW.
- OpenSTA's clock group, from which clock_power_mw comes, holds every instance with a clock
  on an output. In the partition that is the named tree and the 320 clock gates (19.827 mW).
  At the top it is the named tree and ``wire12450``, a ``sg13g2_buf_16`` on a clock net that
  the name rule files as combinational (16.488 mW). The name-based class is the tree alone.
- Every pin had its activity from the workload run at both levels.

We did not check the figures against a second corner or another workload.

lrp_rx
------

Power by class
~~~~~~~~~~~~~~

Clock tree cells are picked by instance name, clock gates, registers, macros and
physical cells by master. A register is gated when its clock pin toggles below
95% of its clock. OpenSTA puts every instance with a clock on an output
into its clock group, so clock_power_mw takes in the clock gates and any buffer
on a clock net, whatever its name.

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Internal mW
     - Switching mW
     - Leakage mW
     - Total mW
     - In OpenSTA's clock group
     - Its mW
   * - Clock tree buffers and inverters
     - 1,763
     - 13.410
     - 5.731
     - 0.002
     - 19.143
     - 1,763
     - 19.143
   * - Clock gates
     - 320
     - 0.681
     - 0.002
     - 0.000
     - 0.684
     - 320
     - 0.684
   * - Registers, ungated
     - 2,098
     - 12.253
     - 0.251
     - 0.001
     - 12.506
     - 0
     - 0.000
   * - Registers, gated
     - 2,560
     - 1.558
     - 0.001
     - 0.002
     - 1.561
     - 0
     - 0.000
   * - Combinational
     - 16,105
     - 0.351
     - 0.762
     - 0.002
     - 1.116
     - 0
     - 0.000
   * - Macros (SRAM)
     - 2
     - 0.320
     - 0.001
     - 0.000
     - 0.322
     - 0
     - 0.000
   * - Ties, fill, tap and antenna
     - 30,321
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0
     - 0.000
   * - All instances
     - 53,169
     - 28.575
     - 6.748
     - 0.008
     - 35.331
     - 2,083
     - 19.827

Sign-off figures
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure (report.json)
     - mW
   * - power_mw
     - 35.331
   * - clock_power_mw
     - 19.827
   * - sequential_power_mw
     - 14.067
   * - combinational_power_mw
     - 1.116
   * - macro_power_mw
     - 0.322
   * - leakage_power_mw
     - 0.008
   * - instance table sum
     - 35.331
   * - clocks.log clock group, from the instance table
     - 19.827

Power by cell type
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Master
     - Cells
     - mW
     - Share of instances
   * - ``sg13g2_buf_16``
     - 1,642
     - 18.572
     - 52.6%
   * - ``sg13g2_sdfrbpq_1``
     - 4,572
     - 13.573
     - 38.4%
   * - ``sg13g2_slgcp_1``
     - 320
     - 0.684
     - 1.9%
   * - ``sg13g2_buf_8``
     - 288
     - 0.522
     - 1.5%
   * - ``sg13g2_sdfrbpq_2``
     - 86
     - 0.493
     - 1.4%
   * - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 2
     - 0.322
     - 0.9%
   * - ``sg13g2_buf_1``
     - 3,168
     - 0.303
     - 0.9%
   * - ``sg13g2_inv_1``
     - 1,539
     - 0.112
     - 0.3%
   * - ``sg13g2_buf_2``
     - 749
     - 0.098
     - 0.3%
   * - ``sg13g2_xor2_1``
     - 413
     - 0.079
     - 0.2%
   * - ``sg13g2_nand2_1``
     - 2,411
     - 0.075
     - 0.2%
   * - ``sg13g2_a21oi_1``
     - 777
     - 0.060
     - 0.2%
   * - ``sg13g2_o21ai_1``
     - 1,272
     - 0.059
     - 0.2%
   * - ``sg13g2_inv_4``
     - 44
     - 0.054
     - 0.2%
   * - ``sg13g2_xnor2_1``
     - 264
     - 0.051
     - 0.1%

Power by unit
~~~~~~~~~~~~~

The unit is the first level of the instance name. Synthesis names its cells
at the top of a flat netlist, so most combinational cells and the clock tree fall
under (top). Fill, tap, antenna and partition instances are left out.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - mW
   * - (top)
     - 17,870
     - 0
     - 20.259
   * - ``u_profile``
     - 3,310
     - 2,990
     - 4.928
   * - ``u_segment``
     - 1,151
     - 721
     - 4.272
   * - ``u_demod``
     - 266
     - 266
     - 1.450
   * - ``u_first_path``
     - 243
     - 243
     - 1.364
   * - ``u_integrator``
     - 184
     - 184
     - 1.330
   * - ``u_window``
     - 173
     - 173
     - 1.231
   * - ``u_input``
     - 79
     - 79
     - 0.485
   * - ``u_reset_sync``
     - 3
     - 2
     - 0.012

Large register groups
~~~~~~~~~~~~~~~~~~~~~

Registers are grouped by name without bit index and Yosys suffix, 16 flops
or more, 50 groups in all, the 30 largest by power shown. Clocked is the mean clock pin
density over the clock's, which is the enable duty of a gated group. Data is the mean Q
density over the clock's, a lower bound on how often the register loads.

.. list-table::
   :header-rows: 1

   * - Group
     - Flops
     - mW
     - uW per flop
     - Clocked
     - Data
   * - ``u_segment.sums``
     - 224
     - 1.167
     - 5.21
     - 1.0000
     - 0.0028
   * - ``u_profile.operand``
     - 128
     - 0.741
     - 5.79
     - 1.0000
     - 0.0093
   * - ``u_first_path.data_bins``
     - 128
     - 0.714
     - 5.58
     - 1.0000
     - 0.0020
   * - ``u_demod.record_pos1``
     - 112
     - 0.611
     - 5.46
     - 1.0000
     - 0.0035
   * - ``u_demod.record_pos0``
     - 112
     - 0.611
     - 5.46
     - 1.0000
     - 0.0034
   * - ``u_profile.lane_lower``
     - 72
     - 0.477
     - 6.62
     - 1.0000
     - 0.0935
   * - ``u_profile.addend``
     - 56
     - 0.429
     - 7.67
     - 1.0000
     - 0.0819
   * - ``u_window.group_energy``
     - 56
     - 0.429
     - 7.66
     - 1.0000
     - 0.0819
   * - ``u_integrator.energy``
     - 56
     - 0.426
     - 7.60
     - 1.0000
     - 0.0881
   * - ``u_profile.lane_upper``
     - 64
     - 0.388
     - 6.06
     - 1.0000
     - 0.0000
   * - ``u_segment.readback_bits``
     - 64
     - 0.383
     - 5.98
     - 1.0000
     - 0.0035
   * - ``u_segment.fetch_data``
     - 64
     - 0.368
     - 5.75
     - 1.0000
     - 0.0111
   * - ``u_window.energy_previous``
     - 49
     - 0.365
     - 7.45
     - 1.0000
     - 0.0881
   * - ``u_segment.u_memory.rdata0``
     - 64
     - 0.361
     - 5.63
     - 1.0000
     - 0.0067
   * - ``u_segment.u_memory.rdata1``
     - 64
     - 0.360
     - 5.63
     - 1.0000
     - 0.0044
   * - ``u_integrator.head_sum``
     - 48
     - 0.353
     - 7.35
     - 1.0000
     - 0.0902
   * - ``u_segment.ram_wdata``
     - 56
     - 0.320
     - 5.72
     - 1.0000
     - 0.0153
   * - ``u_integrator.tail_sum``
     - 48
     - 0.319
     - 6.65
     - 1.0000
     - 0.0343
   * - ``u_segment.segment_bits``
     - 64
     - 0.306
     - 4.78
     - 1.0000
     - 0.0073
   * - ``u_integrator.previous``
     - 32
     - 0.232
     - 7.24
     - 1.0000
     - 0.0642
   * - ``u_input.word_data``
     - 32
     - 0.222
     - 6.93
     - 1.0000
     - 0.0642
   * - ``u_profile.fetch_data``
     - 32
     - 0.179
     - 5.60
     - 1.0000
     - 0.0025
   * - ``u_profile.read_data``
     - 32
     - 0.178
     - 5.56
     - 1.0000
     - 0.0003
   * - ``u_first_path.half_max``
     - 32
     - 0.177
     - 5.54
     - 1.0000
     - 0.0019
   * - ``u_profile.write_select``
     - 20
     - 0.122
     - 6.10
     - 1.0000
     - 0.0014
   * - ``u_segment.sum_select``
     - 16
     - 0.097
     - 6.08
     - 1.0000
     - 0.0008
   * - ``u_input.fp_margin``
     - 16
     - 0.095
     - 5.95
     - 1.0000
     - 0.0000
   * - ``u_first_path.threshold``
     - 17
     - 0.094
     - 5.52
     - 1.0000
     - 0.0000
   * - ``u_first_path.noise``
     - 16
     - 0.088
     - 5.51
     - 1.0000
     - 0.0000
   * - ``u_segment.ram_addr``
     - 16
     - 0.082
     - 5.15
     - 1.0000
     - 0.0149

Below the table are 20 gated groups with 2,560 flops, 1.561 mW in all, clocked 0.0014 on average.

Annotation
~~~~~~~~~~

83,634 of 83,634 pins (100.00%) had their activity from the workload run.

lrp_top
-------

Power by class
~~~~~~~~~~~~~~

Clock tree cells are picked by instance name, clock gates, registers, macros and
physical cells by master. A register is gated when its clock pin toggles below
95% of its clock. OpenSTA puts every instance with a clock on an output
into its clock group, so clock_power_mw takes in the clock gates and any buffer
on a clock net, whatever its name.

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Internal mW
     - Switching mW
     - Leakage mW
     - Total mW
     - In OpenSTA's clock group
     - Its mW
   * - Clock tree buffers and inverters
     - 876
     - 11.323
     - 5.120
     - 0.001
     - 16.445
     - 876
     - 16.445
   * - Registers, ungated
     - 2,552
     - 11.220
     - 0.016
     - 0.002
     - 11.237
     - 0
     - 0.000
   * - Combinational
     - 16,412
     - 0.202
     - 0.371
     - 0.002
     - 0.576
     - 1
     - 0.044
   * - Macros (SRAM)
     - 3
     - 0.005
     - 0.000
     - 0.000
     - 0.006
     - 0
     - 0.000
   * - Partitions
     - 4
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0
     - 0.000
   * - Ties, fill, tap and antenna
     - 291,903
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0
     - 0.000
   * - All instances
     - 311,750
     - 22.750
     - 5.507
     - 0.006
     - 28.263
     - 877
     - 16.488

The instance table gives the 4 partition instances no power. power_mw less the instance sum is 141.325 mW, which is the partitions at their own run's power.

Sign-off figures
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure (report.json)
     - mW
   * - power_mw
     - 169.589
   * - clock_power_mw
     - 16.488
   * - sequential_power_mw
     - 11.237
   * - combinational_power_mw
     - 0.532
   * - macro_power_mw
     - 141.331
   * - leakage_power_mw
     - 0.006
   * - instance table sum
     - 28.263
   * - clocks.log clock group, from the instance table
     - 16.488

Power by cell type
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Master
     - Cells
     - mW
     - Share of instances
   * - ``sg13g2_buf_16``
     - 739
     - 16.223
     - 57.4%
   * - ``sg13g2_sdfrbpq_1``
     - 2,381
     - 10.455
     - 37.0%
   * - ``sg13g2_sdfrbpq_2``
     - 171
     - 0.782
     - 2.8%
   * - ``sg13g2_buf_8``
     - 436
     - 0.484
     - 1.7%
   * - ``sg13g2_buf_2``
     - 1,419
     - 0.154
     - 0.5%
   * - ``sg13g2_inv_4``
     - 49
     - 0.037
     - 0.1%
   * - ``sg13g2_inv_1``
     - 1,879
     - 0.022
     - 0.1%
   * - ``sg13g2_buf_1``
     - 2,082
     - 0.020
     - 0.1%
   * - ``sg13g2_inv_2``
     - 67
     - 0.015
     - 0.1%
   * - ``sg13g2_inv_8``
     - 6
     - 0.014
     - 0.0%
   * - ``sg13g2_nand2_1``
     - 2,442
     - 0.009
     - 0.0%
   * - ``sg13g2_a22oi_1``
     - 489
     - 0.006
     - 0.0%
   * - ``sg13g2_xnor2_1``
     - 560
     - 0.005
     - 0.0%
   * - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 1
     - 0.005
     - 0.0%
   * - ``sg13g2_o21ai_1``
     - 1,512
     - 0.005
     - 0.0%

Power by unit
~~~~~~~~~~~~~

The unit is the first level of the instance name. Synthesis names its cells
at the top of a flat netlist, so most combinational cells and the clock tree fall
under (top). Fill, tap, antenna and partition instances are left out.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - mW
   * - (top)
     - 17,289
     - 0
     - 17.020
   * - ``u_scheduler``
     - 1,772
     - 973
     - 5.497
   * - ``u_combiner``
     - 471
     - 260
     - 1.408
   * - ``u_profile_capture``
     - 386
     - 171
     - 1.002
   * - ``u_ks_buffer``
     - 391
     - 120
     - 0.615
   * - ``u_edlc``
     - 95
     - 95
     - 0.572
   * - ``u_verifier``
     - 95
     - 95
     - 0.571
   * - ``u_result_log``
     - 463
     - 116
     - 0.497
   * - ``u_ring_node``
     - 856
     - 590
     - 0.494
   * - ``u_timestamp``
     - 79
     - 79
     - 0.437
   * - ``u_cdc``
     - 49
     - 49
     - 0.137
   * - ``u_main_reset``
     - 3
     - 2
     - 0.012
   * - ``u_ring_reset``
     - 3
     - 2
     - 0.002

Large register groups
~~~~~~~~~~~~~~~~~~~~~

Registers are grouped by name without bit index and Yosys suffix, 16 flops
or more, 75 groups in all, the 30 largest by power shown. Clocked is the mean clock pin
density over the clock's, which is the enable duty of a gated group. Data is the mean Q
density over the clock's, a lower bound on how often the register loads.

.. list-table::
   :header-rows: 1

   * - Group
     - Flops
     - mW
     - uW per flop
     - Clocked
     - Data
   * - ``u_combiner.antenna_product``
     - 64
     - 0.358
     - 5.60
     - 1.0000
     - 0.0026
   * - ``u_scheduler.key_bits``
     - 64
     - 0.333
     - 5.20
     - 1.0000
     - 0.0042
   * - ``u_scheduler.next_word``
     - 64
     - 0.296
     - 4.63
     - 1.0000
     - 0.0001
   * - ``u_ks_buffer.u_memory.read_data``
     - 64
     - 0.296
     - 4.63
     - 1.0000
     - 0.0001
   * - ``u_timestamp.rng_timestamp``
     - 40
     - 0.221
     - 5.54
     - 1.0000
     - 0.0000
   * - ``u_scheduler.run_timestamp_base``
     - 40
     - 0.218
     - 5.45
     - 1.0000
     - 0.0000
   * - ``u_scheduler.timer``
     - 37
     - 0.218
     - 5.89
     - 1.0000
     - 0.0270
   * - ``u_scheduler.overlap_diff``
     - 35
     - 0.211
     - 6.04
     - 1.0000
     - 0.0000
   * - ``u_scheduler.wait_timestamp_base``
     - 38
     - 0.208
     - 5.48
     - 1.0000
     - 0.0000
   * - ``u_scheduler.wait_start_check``
     - 37
     - 0.206
     - 5.56
     - 1.0000
     - 0.0000
   * - ``u_scheduler.late_diff``
     - 37
     - 0.205
     - 5.55
     - 1.0000
     - 0.0000
   * - ``u_scheduler.arm_time``
     - 37
     - 0.205
     - 5.53
     - 1.0000
     - 0.0000
   * - ``u_scheduler.wait_end_check``
     - 37
     - 0.202
     - 5.47
     - 1.0000
     - 0.0000
   * - ``u_scheduler.run_end_check``
     - 37
     - 0.201
     - 5.43
     - 1.0000
     - 0.0000
   * - ``u_profile_capture.u_memory.read_data``
     - 32
     - 0.194
     - 6.07
     - 1.0000
     - 0.0000
   * - ``u_profile_capture.reply_data``
     - 32
     - 0.194
     - 6.06
     - 1.0000
     - 0.0000
   * - ``u_profile_capture.ram_write_data``
     - 32
     - 0.179
     - 5.59
     - 1.0000
     - 0.0015
   * - ``u_combiner.input_late``
     - 32
     - 0.178
     - 5.57
     - 1.0000
     - 0.0029
   * - ``u_combiner.antenna_late``
     - 32
     - 0.178
     - 5.55
     - 1.0000
     - 0.0029
   * - ``u_combiner.input_early``
     - 32
     - 0.176
     - 5.50
     - 1.0000
     - 0.0031
   * - ``u_combiner.input_soft``
     - 36
     - 0.173
     - 4.80
     - 1.0000
     - 0.0079
   * - ``u_combiner.path_bin``
     - 28
     - 0.149
     - 5.31
     - 1.0000
     - 0.0000
   * - ``u_result_log.bin_copy``
     - 28
     - 0.147
     - 5.24
     - 1.0000
     - 0.0000
   * - ``u_scheduler.wait_count``
     - 17
     - 0.117
     - 6.88
     - 1.0000
     - 0.0521
   * - ``u_profile_capture.start_bin``
     - 20
     - 0.103
     - 5.16
     - 1.0000
     - 0.0000
   * - ``u_scheduler.product_high``
     - 17
     - 0.103
     - 6.06
     - 1.0000
     - 0.0001
   * - ``u_scheduler.wait_reload_gap``
     - 17
     - 0.103
     - 6.05
     - 1.0000
     - 0.0000
   * - ``u_scheduler.product_low``
     - 17
     - 0.103
     - 6.03
     - 1.0000
     - 0.0003
   * - ``u_scheduler.seq_reload_gap``
     - 17
     - 0.102
     - 6.03
     - 1.0000
     - 0.0000
   * - ``u_edlc.gen_antenna[0].u_antenna_counter.count``
     - 16
     - 0.097
     - 6.06
     - 1.0000
     - 0.0000

Annotation
~~~~~~~~~~

69,584 of 69,584 pins (100.00%) had their activity from the workload run.

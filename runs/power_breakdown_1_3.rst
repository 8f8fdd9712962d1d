Power breakdown, release 1.3
============================

These are the power figures of the release 1.3 layouts of ``lrp_rx`` and ``lrp_top``, split
by cell class, master, unit and register group, from sign-off's power check in the release
1.3 run (runs/release_1_3.rst): OpenSTA at the typical corner (typ_1p20V_25C) on that
corner's SPEF, with the pin activity of the same workload run as releases 1.1 and 1.2. The
tables below the title are generated, with::

    make power-breakdown RX_SIGNOFF=build/release_rx TOP_SIGNOFF=build/release_top \
        POWER_BREAKDOWN_OUT=build/power_breakdown_1_3.rst

(flow/scripts/power_breakdown.py) on both levels' ``signoff run --release``, which read the
run's final databases, and this text was put above them. The partition's figures are for
one instance, and the top's power_mw takes in the four ``lrp_rx`` instances at the
partition run's power. Against release 1.2 the top's own cells drew 0.35 mW more: the 40
flops of ``run_timestamp_base`` are on the free clock (ungated registers 1,352 to 1,385),
the log word's 32 flops came behind a new clock gate, and the log's 8 snapshot flops of
``path_found`` and ``path_gap`` went (gated registers 1,201 to 1,193).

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
     - 1,928
     - 3.689
     - 3.002
     - 0.001
     - 6.692
     - 1,928
     - 6.692
   * - Clock gates
     - 484
     - 1.061
     - 0.017
     - 0.000
     - 1.078
     - 484
     - 1.078
   * - Registers, ungated
     - 986
     - 5.960
     - 0.164
     - 0.001
     - 6.124
     - 0
     - 0.000
   * - Registers, gated
     - 3,672
     - 0.551
     - 0.019
     - 0.003
     - 0.572
     - 0
     - 0.000
   * - Combinational
     - 15,778
     - 0.252
     - 0.494
     - 0.002
     - 0.748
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
     - 33,082
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0
     - 0.000
   * - All instances
     - 55,932
     - 11.833
     - 3.696
     - 0.007
     - 15.536
     - 2,412
     - 7.770

Sign-off figures
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure (report.json)
     - mW
   * - power_mw
     - 15.536
   * - clock_power_mw
     - 7.770
   * - sequential_power_mw
     - 6.696
   * - combinational_power_mw
     - 0.748
   * - macro_power_mw
     - 0.322
   * - leakage_power_mw
     - 0.007
   * - instance table sum
     - 15.536
   * - clocks.log clock group, from the instance table
     - 7.770

Power by cell type
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Master
     - Cells
     - mW
     - Share of instances
   * - ``sg13g2_sdfrbpq_1``
     - 4,578
     - 6.543
     - 42.1%
   * - ``sg13g2_buf_8``
     - 1,843
     - 3.557
     - 22.9%
   * - ``sg13g2_buf_4``
     - 516
     - 3.193
     - 20.6%
   * - ``sg13g2_slgcp_1``
     - 484
     - 1.078
     - 6.9%
   * - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 2
     - 0.322
     - 2.1%
   * - ``sg13g2_buf_1``
     - 3,322
     - 0.156
     - 1.0%
   * - ``sg13g2_sdfrbpq_2``
     - 80
     - 0.153
     - 1.0%
   * - ``sg13g2_nand2_1``
     - 2,392
     - 0.073
     - 0.5%
   * - ``sg13g2_inv_1``
     - 1,491
     - 0.073
     - 0.5%
   * - ``sg13g2_buf_2``
     - 639
     - 0.067
     - 0.4%
   * - ``sg13g2_o21ai_1``
     - 1,146
     - 0.051
     - 0.3%
   * - ``sg13g2_xnor2_1``
     - 249
     - 0.047
     - 0.3%
   * - ``sg13g2_xor2_1``
     - 389
     - 0.046
     - 0.3%
   * - ``sg13g2_dlygate4sd3_1``
     - 173
     - 0.031
     - 0.2%
   * - ``sg13g2_a21oi_1``
     - 702
     - 0.031
     - 0.2%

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
     - 17,708
     - 0
     - 7.440
   * - ``u_segment``
     - 1,207
     - 721
     - 2.398
   * - ``u_profile``
     - 3,366
     - 2,990
     - 1.678
   * - ``u_integrator``
     - 184
     - 184
     - 1.320
   * - ``u_window``
     - 173
     - 173
     - 1.215
   * - ``u_first_path``
     - 263
     - 243
     - 0.515
   * - ``u_input``
     - 79
     - 79
     - 0.485
   * - ``u_demod``
     - 298
     - 266
     - 0.473
   * - ``u_reset_sync``
     - 3
     - 2
     - 0.012

Large register groups
~~~~~~~~~~~~~~~~~~~~~

Registers are grouped by name without bit index and Yosys suffix, 16 flops
or more, 51 groups in all, the 30 largest by power shown. Clocked is the mean clock pin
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
   * - ``u_integrator.energy``
     - 56
     - 0.426
     - 7.62
     - 1.0000
     - 0.0881
   * - ``u_window.group_energy``
     - 56
     - 0.417
     - 7.44
     - 1.0000
     - 0.0819
   * - ``u_segment.fetch_data``
     - 64
     - 0.367
     - 5.73
     - 1.0000
     - 0.0111
   * - ``u_window.energy_previous``
     - 49
     - 0.364
     - 7.42
     - 1.0000
     - 0.0881
   * - ``u_segment.u_memory.rdata1``
     - 64
     - 0.359
     - 5.60
     - 1.0000
     - 0.0044
   * - ``u_segment.u_memory.rdata0``
     - 64
     - 0.358
     - 5.60
     - 1.0000
     - 0.0067
   * - ``u_integrator.head_sum``
     - 48
     - 0.348
     - 7.24
     - 1.0000
     - 0.0902
   * - ``u_integrator.tail_sum``
     - 48
     - 0.314
     - 6.55
     - 1.0000
     - 0.0343
   * - ``u_integrator.previous``
     - 32
     - 0.231
     - 7.22
     - 1.0000
     - 0.0642
   * - ``u_input.word_data``
     - 32
     - 0.221
     - 6.91
     - 1.0000
     - 0.0642
   * - ``u_profile.fetch_data``
     - 32
     - 0.178
     - 5.55
     - 1.0000
     - 0.0025
   * - ``u_profile.read_data``
     - 32
     - 0.177
     - 5.52
     - 1.0000
     - 0.0003
   * - ``u_profile.write_select``
     - 20
     - 0.121
     - 6.06
     - 1.0000
     - 0.0014
   * - ``u_segment.sum_select``
     - 16
     - 0.096
     - 6.02
     - 1.0000
     - 0.0008
   * - ``u_input.fp_margin``
     - 16
     - 0.095
     - 5.92
     - 1.0000
     - 0.0000
   * - ``u_first_path.threshold``
     - 17
     - 0.093
     - 5.44
     - 1.0000
     - 0.0000
   * - ``u_first_path.noise``
     - 16
     - 0.088
     - 5.47
     - 1.0000
     - 0.0000
   * - ``u_segment.ram_addr``
     - 16
     - 0.082
     - 5.12
     - 1.0000
     - 0.0149
   * - ``u_demod.record_pos1``
     - 112
     - 0.081
     - 0.72
     - 0.0978
     - 0.0035
   * - ``u_demod.record_pos0``
     - 112
     - 0.079
     - 0.70
     - 0.0978
     - 0.0034
   * - ``u_segment.ram_wdata``
     - 56
     - 0.070
     - 1.24
     - 0.1304
     - 0.0153
   * - ``u_profile.addend``
     - 56
     - 0.067
     - 1.19
     - 0.0353
     - 0.0033
   * - ``u_profile.operand``
     - 128
     - 0.041
     - 0.32
     - 0.0353
     - 0.0020
   * - ``u_segment.g_sums[0].half_sums``
     - 112
     - 0.032
     - 0.28
     - 0.0276
     - 0.0029
   * - ``u_segment.g_sums[1].half_sums``
     - 112
     - 0.031
     - 0.28
     - 0.0276
     - 0.0027
   * - ``u_segment.segment_bits``
     - 64
     - 0.020
     - 0.31
     - 0.0327
     - 0.0073
   * - ``u_profile.lane_lower``
     - 72
     - 0.020
     - 0.27
     - 0.0353
     - 0.0042
   * - ``u_segment.readback_bits``
     - 64
     - 0.017
     - 0.26
     - 0.0276
     - 0.0035
   * - ``u_profile.lane_upper``
     - 64
     - 0.014
     - 0.21
     - 0.0353
     - 0.0000
   * - ``u_profile.g_position[1].g_bank[2].stored_bins``
     - 128
     - 0.005
     - 0.04
     - 0.0014
     - 0.0001

Below the table are 21 gated groups with 2,592 flops, 0.097 mW in all, clocked 0.0015 on average.

Annotation
~~~~~~~~~~

83,401 of 83,401 pins (100.00%) had their activity from the workload run.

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
     - 1,152
     - 3.077
     - 2.618
     - 0.001
     - 5.697
     - 1,152
     - 5.697
   * - Clock gates
     - 199
     - 0.431
     - 0.003
     - 0.000
     - 0.435
     - 199
     - 0.435
   * - Registers, ungated
     - 1,385
     - 4.719
     - 0.011
     - 0.001
     - 4.731
     - 0
     - 0.000
   * - Registers, gated
     - 1,193
     - 0.093
     - 0.005
     - 0.001
     - 0.099
     - 0
     - 0.000
   * - Combinational
     - 15,645
     - 0.206
     - 0.365
     - 0.002
     - 0.573
     - 1
     - 0.038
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
     - 292,341
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0
     - 0.000
   * - All instances
     - 311,922
     - 8.532
     - 3.003
     - 0.005
     - 11.540
     - 1,352
     - 6.170

The instance table gives the 4 partition instances no power. power_mw less the instance sum is 62.146 mW, which is the partitions at their own run's power.

Sign-off figures
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure (report.json)
     - mW
   * - power_mw
     - 73.686
   * - clock_power_mw
     - 6.170
   * - sequential_power_mw
     - 4.830
   * - combinational_power_mw
     - 0.535
   * - macro_power_mw
     - 62.151
   * - leakage_power_mw
     - 0.005
   * - instance table sum
     - 11.540
   * - clocks.log clock group, from the instance table
     - 6.170

Power by cell type
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Master
     - Cells
     - mW
     - Share of instances
   * - ``sg13g2_sdfrbpq_1``
     - 2,399
     - 4.480
     - 38.8%
   * - ``sg13g2_buf_8``
     - 1,206
     - 3.286
     - 28.5%
   * - ``sg13g2_buf_4``
     - 430
     - 2.226
     - 19.3%
   * - ``sg13g2_buf_16``
     - 33
     - 0.497
     - 4.3%
   * - ``sg13g2_slgcp_1``
     - 199
     - 0.435
     - 3.8%
   * - ``sg13g2_sdfrbpq_2``
     - 179
     - 0.350
     - 3.0%
   * - ``sg13g2_buf_2``
     - 1,684
     - 0.158
     - 1.4%
   * - ``sg13g2_buf_1``
     - 1,961
     - 0.029
     - 0.3%
   * - ``sg13g2_inv_1``
     - 1,647
     - 0.011
     - 0.1%
   * - ``sg13g2_mux2_1``
     - 203
     - 0.008
     - 0.1%
   * - ``sg13g2_xnor2_1``
     - 557
     - 0.008
     - 0.1%
   * - ``sg13g2_nand2_1``
     - 2,196
     - 0.007
     - 0.1%
   * - ``sg13g2_a22oi_1``
     - 485
     - 0.006
     - 0.1%
   * - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 1
     - 0.005
     - 0.0%
   * - ``sg13g2_xor2_1``
     - 352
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
     - 16,798
     - 0
     - 6.269
   * - ``u_scheduler``
     - 1,919
     - 973
     - 1.152
   * - ``u_profile_capture``
     - 404
     - 171
     - 0.648
   * - ``u_edlc``
     - 95
     - 95
     - 0.567
   * - ``u_verifier``
     - 95
     - 95
     - 0.566
   * - ``u_ring_node``
     - 856
     - 590
     - 0.491
   * - ``u_combiner``
     - 504
     - 261
     - 0.467
   * - ``u_result_log``
     - 533
     - 141
     - 0.463
   * - ``u_timestamp``
     - 79
     - 79
     - 0.434
   * - ``u_ks_buffer``
     - 399
     - 120
     - 0.333
   * - ``u_cdc``
     - 49
     - 49
     - 0.136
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
or more, 76 groups in all, the 30 largest by power shown. Clocked is the mean clock pin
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
   * - ``u_timestamp.rng_timestamp``
     - 40
     - 0.219
     - 5.49
     - 1.0000
     - 0.0000
   * - ``u_scheduler.timer``
     - 37
     - 0.216
     - 5.84
     - 1.0000
     - 0.0270
   * - ``u_scheduler.run_timestamp_base``
     - 40
     - 0.216
     - 5.40
     - 1.0000
     - 0.0000
   * - ``u_profile_capture.u_memory.read_data``
     - 32
     - 0.193
     - 6.03
     - 1.0000
     - 0.0000
   * - ``u_combiner.path_bin``
     - 28
     - 0.148
     - 5.29
     - 1.0000
     - 0.0000
   * - ``u_result_log.bin_copy``
     - 28
     - 0.146
     - 5.20
     - 1.0000
     - 0.0000
   * - ``u_scheduler.wait_count``
     - 17
     - 0.114
     - 6.73
     - 1.0000
     - 0.0521
   * - ``u_profile_capture.start_bin``
     - 20
     - 0.102
     - 5.12
     - 1.0000
     - 0.0000
   * - ``u_verifier.gen_antenna[3].u_antenna_counter.count``
     - 16
     - 0.096
     - 6.02
     - 1.0000
     - 0.0000
   * - ``u_edlc.gen_antenna[0].u_antenna_counter.count``
     - 16
     - 0.096
     - 6.02
     - 1.0000
     - 0.0000
   * - ``u_verifier.gen_antenna[0].u_antenna_counter.count``
     - 16
     - 0.096
     - 6.01
     - 1.0000
     - 0.0000
   * - ``u_verifier.u_combined_counter.count``
     - 16
     - 0.096
     - 6.01
     - 1.0000
     - 0.0000
   * - ``u_ks_buffer.discard_count``
     - 16
     - 0.096
     - 6.01
     - 1.0000
     - 0.0000
   * - ``u_verifier.gen_antenna[1].u_antenna_counter.count``
     - 16
     - 0.096
     - 6.01
     - 1.0000
     - 0.0000
   * - ``u_edlc.u_combined_counter.count``
     - 16
     - 0.096
     - 6.00
     - 1.0000
     - 0.0000
   * - ``u_edlc.gen_antenna[1].u_antenna_counter.count``
     - 16
     - 0.096
     - 6.00
     - 1.0000
     - 0.0000
   * - ``u_edlc.gen_antenna[3].u_antenna_counter.count``
     - 16
     - 0.096
     - 6.00
     - 1.0000
     - 0.0000
   * - ``u_edlc.gen_antenna[2].u_antenna_counter.count``
     - 16
     - 0.095
     - 5.91
     - 1.0000
     - 0.0001
   * - ``u_verifier.gen_antenna[2].u_antenna_counter.count``
     - 16
     - 0.093
     - 5.84
     - 1.0000
     - 0.0001
   * - ``u_scheduler.pulse_index``
     - 16
     - 0.084
     - 5.26
     - 1.0000
     - 0.0021
   * - ``u_ring_node.arm_time``
     - 37
     - 0.029
     - 0.79
     - 1.0000
     - 0.0001
   * - ``u_ring_node.held_start``
     - 37
     - 0.029
     - 0.78
     - 1.0000
     - 0.0001
   * - ``u_ring_node.start``
     - 37
     - 0.029
     - 0.78
     - 1.0000
     - 0.0001
   * - ``u_result_log.u_memory.read_data``
     - 32
     - 0.028
     - 0.86
     - 1.0000
     - 0.0000
   * - ``u_ring_node.capture_word``
     - 32
     - 0.028
     - 0.86
     - 1.0000
     - 0.0000
   * - ``u_ring_node.read_snapshot``
     - 32
     - 0.027
     - 0.86
     - 1.0000
     - 0.0003
   * - ``u_ring_node.write_data``
     - 32
     - 0.027
     - 0.85
     - 1.0000
     - 0.0006
   * - ``u_scheduler.key_bits``
     - 64
     - 0.025
     - 0.40
     - 0.0331
     - 0.0042
   * - ``u_combiner.antenna_product``
     - 64
     - 0.016
     - 0.24
     - 0.0327
     - 0.0026
   * - ``u_ring_node.held_mismatch_limit``
     - 16
     - 0.014
     - 0.86
     - 1.0000
     - 0.0000

Below the table are 33 gated groups with 891 flops, 0.055 mW in all, clocked 0.0065 on average.

Annotation
~~~~~~~~~~

68,675 of 68,675 pins (100.00%) had their activity from the workload run.

Worst paths of the closed base, 2026-12-24
==========================================

These are the worst paths of the base that the ECO starts from, in the whole
sign-off of commit 2db696a (run record "Closure of the base: hold repair by
class"). The slacks are sign-off's, read from its timing facts of each
endpoint by ``scripts/worst_paths.py``. Sign-off keeps one path per endpoint,
so the worst macro read path, which is nowhere the worst at its endpoint,
comes from ``flow/path_report.tcl``. That script times sign-off's own
database and SS parasitics with the committed SDC, and gave the same slack as
sign-off for every other class below.

Setup at SS, functional mode
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 10 34 40

   * - Class
     - Slack
     - Path
     - Limit and next step
   * - Register to register
     - +24.7 ps
     - budget ``symbols_q[1]`` to ``high_product_q[17]``, link 1
     - A multiply of the budget unit in one stage. Next: retime it into the unit's spare cycles (an RTL change, after the freeze).
   * - Solver
     - +36.9 ps
     - budget ``budget[3]`` to ``u_solver.fit_q[88]``, link 2
     - The budget fans out to 96 comparators. Next: a copy of the budget register per candidate.
   * - Macro read
     - +403.8 ps
     - ``u_desc.u_macro/rd_out[4]`` to ``held_q[4]``, link 0
     - Clock-to-output of the 32x46 macro, 240 ps derated. Ample.
   * - Macro write
     - +176.8 ps
     - ``u_solver.win_ac[0]`` to ``u_image.u_macro/ce_in``, link 0
     - The winner's AC selects the enables of the link's macros.
   * - PHY input (55%)
     - +111.3 ps
     - ``phy0_psdu_ready`` to ``skid_data_q[72]``
     - Ready fans out to the enables of the 73 pin registers. At the after-ECO 65% this is +20.4 ps, and +27.8 ps in the flow.
   * - PHY output (55%)
     - +153.3 ps
     - ``out_data[22]`` to ``phy0_psdu_data[22]``
     - Pin register straight to the pin.
   * - DMA input (45%)
     - +44.9 ps
     - ``dma2_tvalid`` to ``u_beat_pin.skid_data_q[14]``
     - Two gates of valid qualification, a fan-out to 73 enables and a hold buffer. At 50% with the base pins this is -0.6 ps (-2.6 ps in the flow), which the ECO must mend.
   * - DMA output (45%)
     - +124.5 ps
     - ``u_cmd_pin.out_data[48]`` to ``dma2_cmd_data[48]``
     - Pin register straight to the pin, across link 2's macros.
   * - QM input (40%)
     - +90.9 ps
     - ``qm_report_ready`` to ``u_report.u_pin.out_data[51]``
     - Ready fans out to the report pin registers.
   * - QM output (40%)
     - +232.9 ps
     - ``qm_ac_open[5]`` to ``qm1_ac_open[1]``
     - Pin register straight to the pin.
   * - Register file
     - +119.7 ps
     - ``u_regs.link_cfg_q[1]`` to ``u_solver.fit_q[82]``
     - ``clk_reg`` to ``clk``, a configuration bit into the fit logic.
   * - AXI4-Lite input (50%)
     - +561.4 ps
     - ``axil_wvalid`` to ``u_regs.w_data_q[27]``
     - Half of the 1.818 ns period of ``clk_reg``.
   * - AXI4-Lite output (50%)
     - +613.9 ps
     - ``u_regs.axil_rdata[8]`` to ``axil_rdata[8]``
     - Pin register straight to the pin.

In scan shift the worst setup slack at SS is +2,305 ps, from ``scan_lockup_0``
to ``g_link[0].u_trigger.trig_data[13]`` (SI), half a 5 ns period through the
lockup latch.

Hold
----

The worst hold slack is +9.0 ps at FF, in both modes, from
``u_framer.u_words.opening_q`` to the scan input of ``word_q[164]`` in link 0,
a hop between neighbours in one arrival band of the reordered chain. At SS
the worst is +20.8 ps. Next: the chain order could take the skew inside a
band into account, not only the band.

Excerpts
--------

The DMA input, which the ECO must move from -0.6 ps to a positive slack at
50% (``flow/path_report.tcl`` on sign-off's database)::

    237.0  237.0   clock network delay (propagated)
    409.0  646.1 v input external delay
     40.1  689.4 v input9264/Y (BUFx4_ASAP7_75t_R)
     31.7  721.1 v _083710_/Y (AND2x2_ASAP7_75t_SL)
     33.9  755.0 v _083711_/Y (AND2x2_ASAP7_75t_SL)
     45.4  800.3 ^ rebuffer4215/Y (INVx2_ASAP7_75t_SL)
     59.7  860.1 ^ rebuffer14205/Y (BUFx2_ASAP7_75t_SL)
    100.2  960.3 ^ _105650_/Y (AO32x1_ASAP7_75t_R)
     50.6 1010.9 ^ hold12596/Y (BUFx2_ASAP7_75t_R)
    205.1 1114.1   clock network delay (propagated)
     44.9   slack (MET)

The macro read, which sign-off's facts don't show::

    209.0  209.0   clock network delay (propagated)
    239.8  448.8 ^ g_link[0].u_link.g_candidate[0].u_desc.u_macro/rd_out[4] (fakeram_32x46)
     60.5  509.3 ^ _109527_/Y (AO32x1_ASAP7_75t_R)
     60.0  569.2 ^ _109528_/Y (AO221x1_ASAP7_75t_R)
     59.9  629.1 ^ rebuffer7047/Y (BUFx2_ASAP7_75t_R)
    403.8   slack (MET)

The macro's timing view is typical only, so its figures are estimates.

Gate-level scan shift and reset simulations
===========================================

Both checks of ``gate_sim.mk`` were run on the global placement netlist (``3_2_global.v``, sha256 89508d98538c...),
copied into the build folder first because the flow was rewriting it at the time. The checks were at 48534c1. The
netlist has 15,893 flops and the scan chains are already stitched. The simulator ran the kit's cell models with zero
delay and in four states, with the project's own SRAM models. Every cell of the netlist has a kit model (205 cell types, once
the RVT models are copied under the LVT and SLVT names), so no model of the project's own was needed.

Scan shift
----------

``make scan-shift`` traces every chain from its ``scan_in`` to its ``scan_out`` and then shifts a pseudo-random
pattern through all eight chains at once, with ``scan_en`` and ``scan_mode`` at 1 and both clock pins on the 10 ns
shift clock. The resets are held off because a flop in shift takes SI whatever they do. Each chain passes only if the
pattern comes back after exactly the traced length, with the traced parity, for the rest of the run (at least 256
bits). All eight chains pass:

===== ========== ===== ========== ====== ============================
Chain Clock      Flops Inversions Parity Buffers and inverters on links
===== ========== ===== ========== ====== ============================
0     clk_core   2,260 2,322      even   78
1     clk_core   2,259 2,333      odd    87
2     clk_core   2,259 2,341      odd    102
3     clk_core   2,259 2,375      odd    147
4     clk_core   2,259 2,343      odd    104
5     clk_core   2,259 2,323      odd    85
6     clk_core   2,254 2,278      even   35
7     clk_reg    80    86         even   6
===== ========== ===== ========== ====== ============================

Every SDFH flop is on exactly one chain. The four flops of the two reset synchronizers are the only flops outside
them. The inversions count each flop (the SDFH cells have only QN) and each inverter on the links. The Rosetown-ECR
integration notes, section Test, gave the trial netlist's 2,235 to 2,238 flops for the ``clk_core`` chains at the
time, and now give the final netlist's.

Four-state reset
----------------

``make xprop`` starts the netlist from unknown with both clocks running (``clk_core`` at 1.176 ns, ``clk_reg`` at
5.0 ns) and ``scan_en`` and ``scan_mode`` at 0. At 20.3 ns both resets are asserted together for their minimum
length from the Rosetown-ECR interface, section Resets (4.704 ns and 20 ns). The bench then idles for 600
``clk_core`` cycles, which covers the table sweep, reads ID and STATUS, and idles for another 100 cycles. The outputs
are strobed every 100 ps. During each reset ``s_axis_tready``, ``m_axis_tvalid`` and ``reg_ack`` must be 0, and from
the release of each reset on these three, ``m_axis_tlast`` and ``scan_out`` must be known. Data outputs are allowed to
be unknown in two cases only: ``m_axis_tdata`` while ``m_axis_tvalid`` is low, and ``reg_rdata`` outside the
``reg_ack`` cycle. No beat is sent in this run, so the ``m_axis_tdata`` check never applies.

The run fails. The two reads give 0x45430801 and 0, ``s_axis_tready`` rises after the sweep and ``reg_ack`` stays
known, but two outputs are unknown from the end of the core reset to the end of the run::

    FAIL m_axis_tlast at 25.100 ns: x after the core reset
    FAIL scan_out at 25.100 ns: x11x1x11 in functional mode
    m_axis_tlast: 8993 failing samples
    scan_out: 8993 failing samples
    XPROP FAIL

``m_axis_tlast`` comes straight from the streamer's ``out_last`` flop, which has no reset. The streamer's clock gate is
held open during the reset, so ``out_last`` loads ``beat_last``, and that is unknown because ``next_token`` and
``tokens`` are not reset either. It stays unknown through the whole run. A reset on ``out_last`` and ``skid_last``,
or ``m_axis_tlast`` gated with ``out_valid``, should clear it in the RTL, but neither was tried.

``scan_out`` is wired by the stitching straight to the last flop of each chain. The port table of the Rosetown-ECR
interface says it is 0 in functional mode, and the bench checks exactly that. Here three chains end on flops that
hold unknown data until traffic or a request passes (two bank queue entries and the register port's
``xfer_addr[6]``), and the other five show their flops' data, which is 1 on all five in this run. The bench's check
would therefore fail on any stitched netlist, the final one included. Either the stitching gates ``scan_out`` with
``scan_mode`` or the interface drops the 0. Neither was changed here, and both failures stay in the check.

Failing cases
-------------

``make scan-shift-fails`` writes two broken copies of the netlist and needs the check to fail chain 3 on each. In the
first (``relink``), the SI of chain 3's 1,000th flop is moved onto the link into the 999th, which then drops out. The
trace finds the fork and the simulation sees the shorter chain::

    FAIL chain 3 forks after \u_inversion.count_mask[16]$_DFF_P_ into flop {\u_inversion.issue_step[1]$_DFFE_PP_}, flop {\u_inversion.issue_step[2]$_DFFE_PP_} (998 flops traced)
    FAIL chain 3: the trace does not reach scan_out[3]; the simulation sees the pattern after 2258 cycles, true

In the second (``scan_enable``), the same flop's SE is tied low. The trace does not look at SE and passes, so here the
simulation alone fails the chain::

    FAIL chain 3: the pattern never comes back to scan_out[3] (traced 2259 flops, inverting, clk_core)

``make xprop-fails`` cuts the reset of the register port's ``state_q`` flops. Every cell within four levels of their D
pins that reads the register-port reset takes it from a copy of the reset gate with the synchronizer input tied to its
released level (two inputs, in a cone of 18 cells). The check must fail on ``reg_ack`` itself, since the intact
netlist already fails on the other two outputs::

    FAIL reg_ack at 60.100 ns: x after the register-port reset
    FAIL s_axis_tready at 329.300 ns: x after the core reset
    reg_ack: 18194 failing samples
    XPROP FAIL

Run times
---------

================= ======== =========================================================
Target            Result   Wall time
================= ======== =========================================================
scan-shift        pass     12.4 s (cell models 2.5 s, trace 9 s, simulation 1.6 s)
xprop             fail     0.5 s of simulation, on the models of the shift run
scan-shift-fails  pass     33.6 s for both broken copies
xprop-fails       pass     16.0 s
================= ======== =========================================================

The simulator ran on 4 threads. The four targets take about a minute together.

Final netlist, eb1ec3f
----------------------

Both failures above were mended. ``m_axis_tlast`` is now gated with ``m_axis_tvalid`` in the RTL (89052a6), so it is 0
whenever no beat is offered, and the stitching drives each ``scan_out`` through an AND gate with ``scan_mode``, as the
interface's port table asks. The chain trace follows chains through that gate and through the ``CKINVDC`` inverters
that repair puts on some links. On the final netlist of eb1ec3f both checks pass::

    PASS chain 0: 2259 flops on clk_core, the pattern comes back after 2259 cycles inverted, as traced
    PASS chain 1: 2260 flops on clk_core, the pattern comes back after 2260 cycles true, as traced
    ...
    PASS chain 7: 80 flops on clk_reg, the pattern comes back after 80 cycles true, as traced
    SCAN SHIFT PASS
    XPROP PASS

===== ========== ===== ========== ====== ============================
Chain Clock      Flops Inversions Parity Buffers and inverters on links
===== ========== ===== ========== ====== ============================
0     clk_core   2,259 2,283      odd    403
1     clk_core   2,260 2,310      even   595
2     clk_core   2,259 2,311      odd    760
3     clk_core   2,259 2,431      odd    737
4     clk_core   2,259 2,351      odd    543
5     clk_core   2,259 2,325      odd    479
6     clk_core   2,254 2,268      even   389
7     clk_reg    80    80         even   4
===== ========== ===== ========== ====== ============================

The buffers on the links are mostly hold buffers. The scan shift took 12 s and the reset run under 10 s. Both
failing cases, made from this netlist, failed as before: the relinked chain 3 and the chain with one SE tied low in
the scan shift, and the cut register-port reset in the reset run (``reg_ack`` and ``s_axis_tready`` unknown).

Final netlist, 689b13e
----------------------

On the layout that the README's figures come from, both checks pass again in ``make signoff`` (run record "Full
sign-off run"): all eight chains shift with the traced lengths (2,254 to 2,260 flops on ``clk_core``, 80 on
``clk_reg``) and the reset run ends ``XPROP PASS``. Both failing cases ran in CI's clean clone of the same commit and
failed as they should.

What is not checked
-------------------

* Shift runs with zero delay, so hold on the chains is left to timing. No capture cycle runs, and no test pattern
  set exists.
* The trace reads the netlist text, not the layout database. It follows SI and QN through buffers, hold buffers and
  inverters, and clocks back through those and clock gates. It does not follow SE, which only the simulation tests.
* The reset run covers one reset timing, both resets together, from unknown alone (no random or all-ones start) and
  without stream traffic, so the ``m_axis_tdata`` check is never exercised.

Run r36: the bridge's synchronizers without reset, and a delay cell on the core reset
===================================================================================

Commit 263cf3f takes the reset off the three ``pclk`` synchronizers of
core-side state in ``iob_config_sync`` (core ready, acknowledge, drain
acknowledge). Only the bank's top changes: six flops of its netlist go from
``dfrtp`` and ``dfstp`` to ``dfxtp``, and the cell count stays at 8,172.

First pass
----------

``r36`` is ``make signoff`` from a clean clone at 263cf3f at eight threads
(04:43 to 07:37). The group came out the same as ``r34``'s, which was built
from another clone at 636271d: its synthesized and final netlists, final
DEF, abstract LEF and the three Liberty views are identical byte for byte,
and its GDS differs only in the date records of its structures. Its
sign-off gives the same figures, SIGNOFF PASS.

The bank's route met setup at once (+0.103 ns at ss, against -0.121 ns in
``r34``), and its sign-off gave SIGNOFF OPEN with only the pending receive
latency spread open (setup +0.195 ns at ss, hold +0.045 ns at ff). Two
things failed.

Flat timing failed at ss in func mode::

    func   ss         -0.274    -26.611      0.500      0.000      0.107      0.713            0            0
    FAIL func ss: setup slack -0.274 ns

All 20 failing endpoints were recoveries of group 3's word registers from
the core reset, and all passed one cell::

    u_edge_reset_sync.stage[3]$_DFF_PN0_/Q (sky130_fd_sc_hd__sdfrtp_1)   0.611   16.654
    hold10667/X (sky130_fd_sc_hd__dlygate4sd3_1)                         1.236   17.890
    _9855_/X (sky130_fd_sc_hd__mux2_8)                                    0.527   18.418

The tree stage's hold repair had put ``hold10667`` on ``stage[3]`` for the
scan path to ``u_cal_seq1.wait_count[16]``'s scan data pin, the next flop
of its chain, and hung the test-mode mux that drives every ``core_rst_n``
behind it. The six changed flops had moved the chain order, so ``r34``
had no such cell. The bank's own timing reads the groups' views, which time
``core_rst_n`` against ``edge_clk`` only, and gave +0.294 ns at
``u_group3/core_rst_n``, so neither the ECO nor sign-off saw the miss.
Commit f2af6d2 adds a step to the bank's ECO clock step: on a path through a
group's ``core_rst_n`` within 0.45 ns of failing, the pin after a delay cell
goes back to the cell's input net, and the cell keeps its other loads.

The bank's mutants also left a survivor that no bench run could reach, the
APB reset's test-mode bypass stuck at 1
(``rtl/iob_reset_sync.sv:38 ... in the logic of u_apb_regs.rst_n``). The
changed netlist had moved the draw onto it. Commit a2663d8 adds a case to the
``resets`` run: with ``edge_rst_n`` held asserted and ``test_mode`` at 1,
STATUS reads 0x001 and a ``presetn`` pulse clears SCRATCH before the first
access after it. By hand, the APB bypass stuck at 1 fails the SCRATCH read,
and the edge bypass stuck at 1 fails the held-output checks.

ECO pass
--------

The clone was then brought to f2af6d2 (the bench case, the bank's ECO step
and documents) and ``make signoff`` ran again in it (07:44 to 08:34). By the
stages' content stamps, only the bank's ECO and what follows it were built
again. The group, the bank up to its route and both levels' synthesis are
those of the first pass. The new step acted once::

    Delay cell hold10667 (sky130_fd_sc_hd__dlygate4sd3_1): _9855_/A0 taken back to net u_edge_reset_sync.stage\[3\], 1 loads left on the cell

::

    SIGNOFF PASS iob_group: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
    SIGNOFF OPEN iob_bank (not signed off): 29 passed; open: goals; not applicable: lock, frozen, rebuilt, faults
    FLAT PASS
    CLOCK PASS
    make signoff: every step passed

The bank's figures were written to ``runs/signoff.csv`` by ``signoff run
--record`` on this build while the make's sign-off of the group ran; the
group's rows are ``r34``'s, whose figures this group repeats exactly.

.. list-table::
   :header-rows: 1

   * - Figure
     - r34
     - r36, first pass
     - r36, ECO pass (``r36e``)
   * - bank route, setup at ss
     - -0.121 ns
     - +0.103 ns
     - +0.103 ns
   * - bank sign-off, setup at ss and hold at ff
     - +0.113, +0.056 ns
     - +0.195, +0.045 ns
     - +0.185, +0.045 ns
   * - flat func, setup at ss and hold at ff
     - +0.067, +0.054 ns
     - -0.274, +0.050 ns
     - +0.108, +0.048 ns
   * - clock skew at ss and ff, insertion at ss
     - 0.586, 0.227, 4.906 ns
     - CLOCK PASS, the report was overwritten
     - 0.587, 0.231, 4.927 ns
   * - ``word_clk_out`` after the fabric registers' mean, ss
     - 0.289 ns
     - CLOCK PASS, the report was overwritten
     - 0.244 ns
   * - bank hold buffers
     - 2.13%
     - 2.22%
     - 2.22%
   * - bank mutants, all and control
     - 93.3%, 75%
     - 93.3%, 75%
     - 93.3%, 80%

On the same build, ``make handoff RUN=r36e`` wrote the hand-off folder and
its MANIFEST, and its twelve standalone SDC sessions (two levels, two modes,
three corners) each printed HANDOFF SDC PASS. ``make check-levels`` put flat
timing within 0.077 ns of the bank's sign-off in every mode and corner
(func at ss: +0.185 ns by the views, +0.108 ns flat).

Not run: a clean clone at f2af6d2. The group's stages and the bank's stages
up to the route were not built again in the ECO pass, and the first pass
showed only that the group repeats between two clones.

=====================
RTL register merges
=====================

A release check of commit a0a56e4 (``make signoff`` from a clean checkout)
rebuilt the database of rel4 and ended in SIGNOFF FAIL, with ``gatesim``
failed and ``rtl`` open. Its ``rtl`` folder showed that the open rows were
not the command's fault alone. The optimised read left 49 registers of the
RTL with no partner in the netlist, and the 235 registers and 24 kernel-store
address inputs that it flagged all lay behind them. Its read_verilog read
also stopped at the kernel requantizer's negation::

    rtl/rpn_kg_requant.sv:48: ERROR: Static cast with zero or negative size!

Yosys parses ``-20'(mult_q)`` as a cast to width -20, so the check rested
on its read_slang read alone.

Cause
=====

Every one of the 49 was a copy, a shifted copy or a repeated sign bit of
another register. Synthesis merges such registers, so their names are
absent from the netlist, and a proof then has to find each merge.

.. list-table::
   :header-rows: 1

   * - RTL register
     - what it held
     - now
   * - u_kg_requant.plus1_q[15:0], plus2_q[1]
     - M, one cycle after mult_q; plus2_q[16:1] held the same bits
     - plus1_q stays, 16 bits wide; 2M is plus1_q shifted
   * - u_kg_requant.plus3_q[0]
     - M[0]
     - plus1_q[0]; plus3_q keeps bits 17 to 1
   * - u_kg_requant.minus1_q[15:0], minus2_q[17]
     - -M, and -2M as its shift
     - minus1_q keeps bits 16 to 2; bit 1 is 3M[1] and bit 0 is M[0],
       which are equal bits; -2M is minus1 shifted
   * - u_kg_requant.lower_q[6:0]
     - hold_base[10:4], loaded with base_q
     - base_q[10:4]
   * - u_kg_requant ks_wr_word[4:2], hold_tap[3]
     - the tap bits of the word address, loaded with tap_q in every branch
     - the address takes tap_q; its group bits and part_q, loaded alike,
       are one register with the reset
   * - u_corr_array lb_rd_last
     - target_end one cycle late, as term_target_end[1]
     - term_target_end[1]
   * - u_out_requant.high[32]
     - high[31], since high takes an arithmetic shift of the partial sum
     - high is 32 bits and is sign-extended at the add
   * - u_out_requant.truncated[33]
     - truncated[32]
     - truncated is 33 bits and is sign-extended at the increment

The negation is now ``17'd0 - 17'(mult_q)``, which both readers take.
Synthesis of commit 712070b against its parent (``make synth``, one
session each):

.. list-table::
   :header-rows: 1

   * - 
     - a0a56e4
     - 712070b
   * - cells of 1_2_yosys.v
     - 81,678
     - 81,649
   * - flops
     - 11,331
     - 11,322
   * - area (Yosys, um2)
     - 27,193.1
     - 27,177.1

The bench passed on the new RTL (``--only design,bench``, 12 of 12 runs).

Check of the synthesized database
=================================

``signoff run --only rtl`` on a scratch configuration whose ``files.odb``
was the synthesized database (1_synth.odb of commit 712070b) passed in
118 s. Both reads finished, and points.txt was empty::

    PASS  rtl          6 of 6 items passed, 118 s
    registers: 11332 of 11332 registers' next states proved equal to the RTL
    macros: 1942 of 1942 macro inputs proved equal to the RTL
    ======== ABC command line "&r abc.aig; &st; &fraig -x -C 3000; &sat -a -z -C 3000; ..."

abc.aig was 24,679 bytes. The four points that the release check left
undecided (three u_mac.high_q bits of the kernel-generation array and
u_search_in.ready) were proved here. They are a multiplier's middle bits and
a ready flop whose next state compares two 11-bit counts, which are
plain hard cases for the SAT solver at ``-C 100``, and no change was made
for them.

Attempts on the rebuilt database
================================

Run rel5 rebuilt the block from commit 712070b (``make views`` in a clean
checkout under the project's usual place; the bench and sign-off settings of
commit 5ee5fe0 were pulled in before sign-off, and neither is read by the
flow).

Attempt 1, ``rtl`` alone (``signoff run signoff/uakari_rpn.toml --only rtl
-j 4``) on rel5's final database, passed in 94 s with points.txt empty::

    PASS  rtl          6 of 6 items passed, 94 s
    registers : 11332 of 11332 registers' next states proved equal to the RTL
    macros : 1942 of 1942 macro inputs proved equal to the RTL
    note: nothing fails under the pending row uakari_rpn:rtl:registers in signoff 1.6d: remove the row if its fault is mended
    ======== ABC command line "&r abc.aig; &st; &fraig -x -C 3000; &sat -a -z -C 3000; ..."

abc.aig was 26,361 bytes. Unlike the runs of rel3 and rel4 alone, no point
rested on random simulation.

Attempt 2, the full sign-off (``make signoff-run``, ``-j 4``, patience 4) on
the same database, passed ``rtl`` in 780 s with the same AIG and effort,
while gatesim, drc and the other checks ran beside it::

    PASS  equiv        6 of 6 items passed, 288 s
    PASS  rtl          6 of 6 items passed, 780 s
            note: nothing fails under the pending row uakari_rpn:rtl:registers in signoff 1.6d: remove the row if its fault is mended
            note: nothing fails under the pending row uakari_rpn:rtl:macros in signoff 1.6d: remove the row if its fault is mended

abc.aig was 26,361 bytes again, ABC ran at ``-C 3000``, and points.txt was
empty. In rel3, rel4 and the release check of a0a56e4 the full run's first
read had written AIGs of 610 bytes to 5.4 KB, at ``-C 100``, and found no
result. With every register kept under its own name, the check no longer
falls back to its second read. Both ``tool:`` rows were removed from
signoff/pending, so no third attempt (a lower ``-j``) was made.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - rtl
     - abc.aig
     - effort
     - undecided points
   * - rel4, full
     - 10fbb55
     - fallback to the second read; 235 registers, 24 macro inputs flagged
     - 610 bytes
     - ``-C 100``
     - behind 49 unpartnered registers
   * - release check, full
     - a0a56e4
     - fallback; same flags
     - 5.4 KB, then 199 KB
     - ``-C 100``
     - 4, behind 49 unpartnered registers
   * - rel5, rtl alone
     - 712070b
     - pass, 94 s
     - 26,361 bytes
     - ``-C 3000``
     - none
   * - rel5, full
     - 712070b (settings of 5ee5fe0)
     - pass, 780 s
     - 26,361 bytes
     - ``-C 3000``
     - none

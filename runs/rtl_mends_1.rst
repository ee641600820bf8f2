=====================================================
rtl-mends-1: Tests of the Mended RTL on the Old RTL
=====================================================

.. sectnum::
   :suffix: .


Cause and Fix
=============

Four defects of the RTL of commit 788e7b7 were mended at commit d57b542,
each with a test in the project's own benches.

The partition registers cleared their WC fields on any write to the
register, whatever its byte strobes, and one clear served both halves of
DROPS. Each clear is now gated by the strobes of its own field: bytes 0
and 1 for STATUS, DROPS[15:0] and DETECT_COUNT, byte 0 for SLOT_HWM, and
bytes 2 and 3 for DROPS[31:16], which clears apart from DROPS[15:0]
(``rtl/band_regs.sv``, ``rtl/csm_band.sv``). A STATUS clear in the clock
of a spacing error also lost that error, against the interface datasheet's
table of meeting requests; ``rtl/band_input.sv`` now restarts the count at
1 there.

The SSS intake let a detection that matched a record replace or pre-empt
only a group without a record, so of three timings that collide in every
burst the last in detection order was dropped in every burst. Each record
now carries a miss count, a group takes the largest count that its members
used up as its priority, and a group pre-empts only one of lower priority.
The intake keeps 6 records, and a new record takes a free place first
(``rtl/sss_intake.sv``, ``rtl/sss_detector.sv``, and the chain model in
``tb/liard_csm_tb_steps.svh``).

The loop slice took a clamped G bit for bit from a limit whose M field is
0, so GAIN read 0x610000 where a zero must read 0. A clamp to such a limit
now writes all 24 bits 0 (``rtl/loop_slice.sv``, and the loop model).

Each new check was run on the benches of commit d57b542 twice: once with
the RTL of 788e7b7 in place of ``rtl/`` and once as committed. The unit
benches were built from a scratch copy of the tree with the old RTL folder;
``regs_tb`` needed its two clear ports joined into the old single
``drops_clear`` in that copy. The top-level bench was built with
``BENCH_RTL`` set to the old RTL folder.


Report Lines
============

Old RTL, top-level bench (``tb/run_bench.sh``, all nine runs)::

    hypotheses   FAIL    4.1 s
    loop_params  FAIL    3.0 s
    collisions   FAIL   15.4 s
    registers    FAIL    2.8 s
    5 passed, 4 failed

    ERROR [registers] partition 0 STATUS after a write with PSTRB 0000 (0x820): expected 0x000000ab ..., seen 0x00000000
    ERROR [registers] partition 0 DROPS[15:0] after a write with PSTRB 0000 (0x828): expected 0x00000006 ..., seen 0x00000000
    ERROR [hypotheses] partition 0 DETECT_COUNT after a write with PSTRB 0000 (0x834): expected 0x00000001 ..., seen 0x00000000
    ERROR [loop_params] slice 0 GAIN (0x118): expected 0x00000000 ..., seen 0x00610000
    ERROR [loop_params] loop state 0 word 0 (0x400): expected 0x00000000 ..., seen 0x00610000
    ERROR [collisions] timing turns burst 2: partition 0 RECORDED 80030c64, expected valid, SSB 3, timing 3154
    ERROR [collisions] partition 0 burst 3: PCI 236 SSB 3 missing

Old RTL, unit benches::

    regs_tb  FAIL at cycle 2011: STATUS after a write with PSTRB 0000: reads 0x00000000, expected 0x000000ab
    regs_tb  FAIL at cycle 2071: DROPS after a write of 0 with PSTRB 0011: reads 0x00000000, expected 0x00020000
    regs_tb  FAIL at cycle 2156: STATUS after a clear in the clock of a spacing error: reads 0x00000014, expected 0x00000015
    regs_tb  9 passed, 13 failed
    loop_tb  FAIL record word 0 at a zero Gmin: got 00d50000, expected 00000000
    loop_tb  1793 passed, 8 failed
    sss_tb   turn 3 timings over 6 bursts: 18 checks failed
    sss_tb   turn 6 timings over 12 bursts: 66 checks failed
    sss_tb   1318 passed, 84 failed

With the RTL of commit c2246b3, which served three timings in turn with 4
records and a round-robin pointer, ``sss_tb`` read ``turn 6 timings over 12
bursts: 66 checks failed`` (1336 passed): the first timing took the capture
in every burst.


Results
=======

The checks are given in the following table with their results on the
old RTL and on the RTL of commit d57b542.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Check
     - RTL of 788e7b7
     - RTL of d57b542
   * - registers run: STATUS, SLOT_HWM and DROPS[15:0] kept by writes
       whose strobes cover none of their bytes, on all four partitions
     - FAIL, 40 errors
     - pass
   * - hypotheses run: DETECT_COUNT kept likewise
     - FAIL, 3 errors
     - pass
   * - loop_params run: GAIN and loop-state word 0 after a clamp at a
       zero Gmax or Gmin, four carriers
     - FAIL, 28 errors
     - pass
   * - collisions run: three cells 9 samples apart, each reported once
       in every three bursts, RECORDED and DROPS against the model
     - FAIL, 14 errors
     - pass
   * - ``regs_tb``: the registers' strobe cases, DROPS halves, STATUS
       clear in the clock of a spacing error
     - 9 passed, 13 failed
     - 22 passed, 0 failed
   * - ``loop_tb``: the two zero-limit clamps
     - 1793 passed, 8 failed
     - 1801 passed, 0 failed
   * - ``sss_tb``: three and six colliding timings in turn
     - 1318 passed, 84 failed
     - 1402 passed, 0 failed

At commit 0e3d442, the last RTL change, the full top-level bench passed 9
of 9 runs (245 s with its build) and the unit benches 13 of 13 (542 s).


Not Checked
===========

Seven timings that collide in every burst need more than one detection
window in a burst, and no bench plays them; the specification's bound of
seven follows from the rule. Records left by earlier drops can change the
order of the turn in its first bursts after enable, and each unit bench
case of the turn starts from an enable.

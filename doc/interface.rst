==================================
Liard-CSM Interface Specification
==================================

.. sectnum::
   :suffix: .


Liard-CSM takes four bands at its north edge, drives four gain words at its
south edge, and is controlled over APB4 on its own clock at the west end.
Each of its four ``csm_band`` partitions has a band input at its north edge
and a configuration, burst and report interface at its south edge. Where
requests can meet on one address or resource, the outcome is given below,
or the order is stated to be free. The function behind the ports is
described in the Liard-CSM Specification.


Top-Level Ports
===============

Top-Level Port List
-------------------

The top level ``liard_csm`` has the ports in the following table. The index
p runs from 0 to 3, and band p and gain p belong to partition ``u_band<p>``.

.. list-table::
   :header-rows: 1
   :widths: 26 8 12 14 40

   * - Port
     - Dir
     - Clock
     - Edge
     - Description
   * - ``band<p>_i[11:0]``
     - in
     - ``clk_core``
     - north, above partition p
     - In-phase sample, two's complement
   * - ``band<p>_q[11:0]``
     - in
     - ``clk_core``
     - north, above partition p
     - Quadrature sample, two's complement
   * - ``band<p>_valid``
     - in
     - ``clk_core``
     - north, above partition p
     - Sample strobe, high for one clock per sample
   * - ``gain<p>_word[15:0]``
     - out
     - ``clk_core``
     - south, below partition p
     - Gain word of carrier p, 4 integer and 12 fraction bits
   * - ``gain<p>_valid``
     - out
     - ``clk_core``
     - south, below partition p
     - One-clock pulse per loop update
   * - ``apb_psel``
     - in
     - ``pclk``
     - west
     - APB select
   * - ``apb_penable``
     - in
     - ``pclk``
     - west
     - APB enable
   * - ``apb_pwrite``
     - in
     - ``pclk``
     - west
     - 1 write, 0 read
   * - ``apb_paddr[11:0]``
     - in
     - ``pclk``
     - west
     - Byte address
   * - ``apb_pwdata[31:0]``
     - in
     - ``pclk``
     - west
     - Write data
   * - ``apb_pstrb[3:0]``
     - in
     - ``pclk``
     - west
     - Byte strobes of a write
   * - ``apb_pprot[2:0]``
     - in
     - ``pclk``
     - west
     - Protection type, ignored
   * - ``apb_prdata[31:0]``
     - out
     - ``pclk``
     - west
     - Read data
   * - ``apb_pready``
     - out
     - ``pclk``
     - west
     - Transfer complete
   * - ``apb_pslverr``
     - out
     - ``pclk``
     - west
     - Transfer error, valid with ``apb_pready``
   * - ``irq``
     - out
     - ``pclk``
     - west
     - Interrupt, active-high level
   * - ``clk_core``
     - in
     -
     - west
     - Core clock, 115.2 MHz
   * - ``pclk``
     - in
     -
     - west
     - APB clock, asynchronous to ``clk_core``. ``pclk`` may run at any
       frequency up to 50 MHz.
   * - ``rst_core_n``
     - in
     -
     - west
     - Core reset, active low, asynchronous assertion
   * - ``presetn``
     - in
     -
     - west
     - APB reset, active low, asynchronous assertion
   * - ``scan_en``
     - in
     -
     - west
     - Scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     -
     - west
     - Test mode, 0 in functional mode
   * - ``scan_in[19:0]``
     - in
     - shift
     - west
     - Scan chain inputs
   * - ``scan_out[19:0]``
     - out
     - shift
     - west
     - Scan chain outputs

Port Timing
-----------

The external delays that the design is closed for are given in the
following table, as a part of the clock period in which the port is
launched or captured.

.. list-table::
   :header-rows: 1
   :widths: 35 15 15 35

   * - Ports
     - Mode
     - Period (ns)
     - External delay (ns)
   * - ``band*`` inputs
     - func
     - 8.68
     - 3.5 input
   * - ``gain*`` outputs
     - func
     - 8.68
     - 3.9 output
   * - ``apb_*``
     - func
     - 20
     - 10 input, 10 output
   * - ``irq``
     - func
     - 20
     - 10 output
   * - ``scan_*``
     - shift
     - 40
     - 10 input, 10 output

Band Inputs
-----------

A sample is taken in every clock in which ``band<p>_valid`` is high. Strobes
come 8 samples in every 30 clocks on average and never closer than 3 clocks
(after a strobe in clock t, the next one may come in clock t + 3). The design
takes strobes up to 2,560 ahead of that average over any span of clocks,
such as a run of 12,800 strobes at the 3-clock minimum. The band
inputs reach the partition's north pins through buffers only, so the
partition sees each strobe in the clock it is at the top's port.

A strobe that comes less than 3 clocks after the previous one is counted in
the partition's STATUS register while the partition is enabled. The band's
results are not specified from that strobe until the partition is enabled
again. Other bands are not affected. Samples are ignored while the core is
in reset or the partition is disabled.

Gain Outputs
------------

``gain<p>_valid`` is high for one clock per loop update of carrier p, and
``gain<p>_word`` changes in that clock and holds until the next update. With
the carrier's close in cycle c at the partition's ``burst_close`` port, the
valid pulse is at the top's port in cycle c + 10. Measured from the band
port, the window's last strobe in cycle t gives the close in cycle t + 8
(CLOSE_DELAY, Section 2.3) and the gain word in cycle t + 18.

Both outputs are 0 during core reset. While the carrier's active loop
enable is clear, the word is 0 and the valid pulse never comes. When a
commit clears the active enable, the word becomes 0 without a valid pulse,
3 clocks after the ``burst_open`` that applies the commit. A close that
comes while the carrier's previous update is in flight, 1 to 7 clocks after
the previous close, is ignored and gives no valid pulse.

Interrupt
---------

``irq`` is the OR of the bits of IRQ_STATUS that are set in IRQ_ENABLE. It is
registered on ``clk_core`` and synchronized to ``pclk`` by two flops, so it
follows a change of IRQ_STATUS within 3 ``pclk`` cycles. It falls within 3 ``pclk``
cycles of a core reset and stays 0 during it. It is 0 during an APB reset
and follows the core again within 3 ``pclk`` cycles after it.

Test Ports
----------

In functional mode ``test_mode`` and ``scan_en`` are 0. In shift mode both
are 1, both clocks run at 25 MHz, and the reset synchronizers pass the reset
ports straight through. The chains are connected as given in the following
table. ``scan_out[n]`` is the output of the chain that ``scan_in[n]`` feeds.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Ports
     - Chain
     - Clock
   * - ``scan_in[4p + k]``
     - chain k (0 to 3) of partition p (0 to 3)
     - ``clk_core``
   * - ``scan_in[16]`` to ``scan_in[18]``
     - top chains 0 to 2
     - ``clk_core``
   * - ``scan_in[19]``
     - top chain 3
     - ``pclk``


Partition Ports
===============

Partition Port List
-------------------

The partition ``csm_band`` has the ports in the following table. Every
output is driven straight from a register, and every input goes to a
register near its pin. The band inputs are on the north edge and all other
ports on the south edge.

.. list-table::
   :header-rows: 1
   :widths: 26 8 66

   * - Port
     - Dir
     - Description
   * - ``band_i[11:0]``, ``band_q[11:0]``
     - in
     - Band samples, two's complement, as at the top's band ports
   * - ``band_valid``
     - in
     - Sample strobe, as at the top's band ports
   * - ``clk_core``
     - in
     - Core clock
   * - ``rst_n``
     - in
     - The core reset synchronized by the partition's slice. The partition
       synchronizes it again, so it leaves reset 2 clocks after its slice.
   * - ``cfg_req``
     - in
     - One-clock request pulse. The fields below are valid in that clock.
   * - ``cfg_write``
     - in
     - 1 write, 0 read
   * - ``cfg_addr[7:0]``
     - in
     - Byte offset in the partition's 256-byte window, bits 1:0 ignored
   * - ``cfg_wdata[31:0]``
     - in
     - Write data
   * - ``cfg_strb[3:0]``
     - in
     - Byte strobes of a write, ignored by a read
   * - ``cfg_ack``
     - out
     - One-clock acknowledge pulse
   * - ``cfg_rdata[31:0]``
     - out
     - Read data, valid with ``cfg_ack``
   * - ``burst_open``
     - out
     - One-clock pulse at burst open
   * - ``burst_close``
     - out
     - One-clock pulse at burst close
   * - ``burst_power[23:0]``
     - out
     - pfloat of the window's power sum, valid with ``burst_close``
   * - ``rpt_valid``
     - out
     - Report word valid
   * - ``rpt_data[31:0]``
     - out
     - Report word, valid with ``rpt_valid`` (Section 5)
   * - ``rpt_credit``
     - in
     - One-clock pulse that returns one report credit
   * - ``scan_en``, ``test_mode``
     - in
     - Scan shift enable and test mode, to clock gates and reset
       synchronizers only
   * - ``scan_in[3:0]``
     - in
     - Chain inputs, stitched by the flow
   * - ``scan_out[3:0]``
     - out
     - Chain outputs, tied low in RTL and stitched by the flow

Configuration Port
------------------

A request in cycle t is acknowledged by ``cfg_ack`` in cycle t + 2, for
reads and writes alike and also for an unmapped offset. ``cfg_rdata`` holds
the read data in the acknowledge clock and is 0 for writes and for unmapped
offsets. A write changes only the bytes whose strobe is set. Only one
request is outstanding at a time. The top never sends a request while the
partition is in reset, because the APB side's core-in-reset flag clears
after both resets have ended.

Burst Outputs
-------------

``burst_open`` pulses once per half-frame at the burst open (Specification,
Section 3.4). For a burst opened by decimated sample j, it is at the port
exactly 55 clocks after the clock in which input strobe 16 j is at the band
port. This is 53 clocks to the decimated sample and 2 clocks to the open.
``burst_close`` pulses exactly CLOSE_DELAY = 8 clocks after the
clock in which the window's last strobe is high at the band port, with
``burst_power`` = pfloat(sum over the window of i^2 + q^2) in the same
clock, i and q being the 12-bit band inputs. The window is input strobes
16 j + 1 to 16 j + 2^k, counted from enable, where j is the decimated sample
that opened the burst and k is BURST_CTRL[4:0]. A power is never negative:
the partition drives ``burst_power[23]``, the sign, as 0, and the loop slice
does not read it. An open burst abandoned by clearing CTRL.enable gives no
close.

Report Link
-----------

The partition starts with 4 credits after reset. It raises ``rpt_valid``
with a word only while it holds a credit, and each word uses one credit.
Each ``rpt_credit`` pulse returns one credit. The slice returns a credit
when it takes a word out of its FIFO for this link, so no word is lost or
repeated however long the link backs up.

Outputs in Reset
----------------

While the partition is in reset, ``cfg_ack``, ``burst_open``,
``burst_close`` and ``rpt_valid`` are 0. The data outputs
``cfg_rdata``, ``burst_power`` and ``rpt_data`` are defined only with their
strobes.


APB Access
==========

Transfers
---------

The APB4 slave takes one transfer at a time. Registers are 32 bits wide and
word aligned, and ``apb_paddr[1:0]`` is ignored. ``apb_pprot`` is ignored.
``apb_pstrb`` applies at the byte level to every writable register, and a
read ignores it. A write with all strobes low to a writable register
changes nothing and is answered without error.

A transfer to a mapped register crosses to ``clk_core`` and back, so the
slave inserts wait states. Their number depends on the target and the clock
phases and is not fixed. With ``pclk`` at 50 MHz it is 6 to 11 ``pclk``
cycles. A read of the loop-state window waits longer while state records are
being written, and a read of RPT_DATA waits while the read-ahead word is
being fetched. A transfer answered with PSLVERR from the address map
completes with no wait state. ``apb_prdata`` is 0 for writes and for every
transfer answered with PSLVERR.

PSLVERR is returned for the following transfers, and none of them changes a
register or pops the report queue:

- an address in an unmapped range or an unmapped offset inside a block, as
  listed in the register tables below
- a write to a read-only register
- any transfer while the core is in reset (Section 7.1)

Address Map
-----------

The 4 KB address space is divided as given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Range
     - Target
   * - 0x000 to 0x0FF
     - Core registers (Section 4.1)
   * - 0x100 to 0x1FF
     - Loop slice p registers at 0x100 + 0x40 p (Section 4.2)
   * - 0x200 to 0x3FF
     - Unmapped
   * - 0x400 to 0x7FF
     - Loop-state window, word w at 0x400 + 4 w, read-only (Section 4.3)
   * - 0x800 to 0xBFF
     - Partition p registers at 0x800 + 0x100 p (Section 4.4)
   * - 0xC00 to 0xFFF
     - Unmapped


Registers
=========

Access types are RO (read-only, a write returns PSLVERR), RW, W1C (write 1
to clear), and WC (a write clears the field and its data is ignored). A WC
field is cleared when any byte strobe that covers it is set. A W1C bit is
cleared when its byte strobe is set and it is written with 1. Bits not
listed read 0 and ignore writes. All reset values are those after core
reset.

Core Registers
--------------

The core registers are at offsets 0x00 to 0x18 of the range 0x000 to 0x0FF.
Offsets 0x1C to 0xFC are unmapped. The registers are given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 44 18

   * - Offset
     - Name
     - Access
     - Fields
     - Reset
   * - 0x00
     - ID
     - RO
     - 31:16 0x4C43, 15:8 version 0x01, 7:4 ``NUM_HYP``, 3:0 number of
       partitions (4)
     - 0x4C4301N4, N = ``NUM_HYP``
   * - 0x04
     - IRQ_STATUS
     - W1C
     - 0 report queue level at or above RPT_THRESHOLD (a level, not sticky,
       unaffected by writes), 7:4 loop p saturated (bit 4 + p, sticky),
       11:8 partition p burst closed (bit 8 + p, sticky)
     - 0
   * - 0x08
     - IRQ_ENABLE
     - RW
     - 0, 7:4, 11:8 enables of the IRQ_STATUS bits
     - 0
   * - 0x0C
     - RPT_LEVEL
     - RO
     - 9:0 words in the report queue, 0 to 512
     - 0
   * - 0x10
     - RPT_DATA
     - RO
     - 31:0 the oldest word of the report queue, which the read pops. An
       empty queue reads 0 and nothing is popped.
     - 0
   * - 0x14
     - RPT_THRESHOLD
     - RW
     - 9:0 queue level for IRQ_STATUS bit 0. With 0 the bit is always set.
     - 1
   * - 0x18
     - SCRATCH
     - RW
     - 31:0 no function
     - 0

IRQ_STATUS bit 4 + p is set by a one-clock saturation event from loop slice
p. The event comes from every update whose e or G' step overflows in
``csm_maf`` or that sets LOOP_STATUS flag 2 or 3. The bit is sticky and
cleared by writing 1. After that it stays clear until the next such update,
whatever LOOP_STATUS holds. Bit 8 + p is set at each burst close of
partition p.

Loop Slice Registers
--------------------

Slice p's registers are at 0x100 + 0x40 p. Offsets 0x34 to 0x3C are
unmapped. Registers marked shadow are copied to the active set by a commit
at a burst open (Liard-CSM Specification, Section 4.4, and Section 6.1
below). The registers are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 10 20 12 43 15

   * - Offset
     - Name
     - Access
     - Fields
     - Reset
   * - 0x00
     - LOOP_CTRL
     - RW
     - 0 enable (shadow), 1 preset (shadow), 8 commit. Writing 1 to commit
       requests a commit, and writing 0 has no effect. Commit reads 1 until
       the commit is applied.
     - 0
   * - 0x04
     - TARGET
     - RW
     - 23:0 T, pfloat (shadow)
     - 0
   * - 0x08
     - LOOP_GAIN
     - RW
     - 23:0 K, pfloat (shadow)
     - 0
   * - 0x0C
     - GAIN_MIN
     - RW
     - 23:0 Gmin, pfloat (shadow)
     - 0
   * - 0x10
     - GAIN_MAX
     - RW
     - 23:0 Gmax, pfloat (shadow)
     - 0
   * - 0x14
     - PRESET
     - RW
     - 23:0 preset gain, pfloat (shadow)
     - 0
   * - 0x18
     - GAIN
     - RO
     - 23:0 active G, pfloat
     - 0
   * - 0x1C
     - LOOP_STATUS
     - W1C and RO
     - 0 ``csm_maf`` overflow (W1C, sticky), 1 underflow of L, e or G'
       (W1C, sticky), 2 clamped at Gmin (W1C, sticky), 3 clamped at Gmax
       (W1C, sticky), 4 active enable (RO), 31:16 update count (RO). Flag
       3 is set when G' > Gmax, and flag 2 when min(Gmax, G') < Gmin.
     - 0
   * - 0x20
     - ACTIVE_TARGET
     - RO
     - 23:0 active T
     - 0
   * - 0x24
     - ACTIVE_LOOP_GAIN
     - RO
     - 23:0 active K
     - 0
   * - 0x28
     - ACTIVE_GAIN_MIN
     - RO
     - 23:0 active Gmin
     - 0
   * - 0x2C
     - ACTIVE_GAIN_MAX
     - RO
     - 23:0 active Gmax
     - 0
   * - 0x30
     - LOOP_WINDOW
     - RW
     - 4:0 k, the window length as a power of two (shadow), held to 10 to
       17 when written, as BURST_CTRL[4:0] is. Software writes the same k
       as to the partition's BURST_CTRL[4:0].
     - 14

The preset bit is a shadow bit and stays set after a commit. While it is
set, every commit replaces G by PRESET. A commit whose enable bit is 0 sets
G to 0 whatever the preset bit. The update count counts updates since core
reset and wraps from 0xFFFF to 0.

Loop-State Window
-----------------

The loop-state window at 0x400 to 0x7FF reads the loop-state SRAM, word w at
0x400 + 4 w. Carrier p has the 64 words from w = 64 p. Each record is written
after an update, with u the number of that update counted from 0 after core
reset. Unlike the 16-bit update count, u does not wrap. The words of a
carrier are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Word (from 64 p)
     - Contents
   * - 0
     - G after the update, pfloat
   * - 1
     - L, pfloat
   * - 2
     - e, pfloat
   * - 3
     - 15:0 update count after the update (u + 1)
   * - 4
     - 3:0 LOOP_STATUS bits 3:0 after the update
   * - 5
     - active T, pfloat
   * - 6
     - active K, pfloat
   * - 7
     - reserved, never written
   * - 8 + 2 r
     - L of the update with r = u mod 28 (r = 0 to 27)
   * - 9 + 2 r
     - G after the update with r = u mod 28

Software uses word 3 to check that the words it read belong to one update,
since a read returns each word as it is when read. A window read waits for
a clock in which no record word arrives at the SRAM and is answered 3
clocks later. Core reset does not clear
the SRAM, so a word never written since power-up reads unknown data.

Partition Registers
-------------------

Partition p's registers are at 0x800 + 0x100 p. Offsets 0x38 to 0xFC are
unmapped. The registers are given in the following table. Counters saturate
at their largest value.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 47 15

   * - Offset
     - Name
     - Access
     - Fields
     - Reset
   * - 0x00
     - CTRL
     - RW
     - 0 enable, 1 ssb_l8 (8 SSB positions when set, 4 when clear)
     - 0
   * - 0x04
     - FREQUENCY
     - RW
     - 31:0 NCO frequency word
     - 0
   * - 0x08
     - PSS_THRESHOLD
     - RW
     - 23:0 pfloat
     - 0x438000 (16)
   * - 0x0C
     - PEAK_WINDOW
     - RW
     - 6:0 detection window in decimated samples, held to 1 to 120 when
       written. A write of 0 stores 1 and a write above 120 stores 120,
       and a read returns the value held.
     - 64
   * - 0x10
     - TIMER_PHASE
     - RW
     - 13:0 a write loads the timer, a read returns the timer value of the
       newest decimated sample. A value of 9,600 to 16,383 is loaded as
       written (Section 4.5).
     - 0
   * - 0x14
     - BURST_CTRL
     - RW
     - 4:0 k, held to 10 to 17 when written (a write below 10 stores 10,
       above 17 stores 17, and a read returns the value held), 29:16 burst
       offset, held as written up to 16,383 (Section 4.5)
     - k = 14, offset 0
   * - 0x18
     - SSS_THRESHOLD
     - RW
     - 23:0 pfloat, compared with the ratio of a detection's SS-RSRP to its
       metric normalizer (Specification, Section 3.7)
     - 0x3FE000 (1.75)
   * - 0x1C
     - SSB_TOLERANCE
     - RW
     - 7:0 tolerance in decimated samples, 0 to 255
     - 4
   * - 0x20
     - STATUS
     - RO, WC
     - 15:0 strobes closer than 3 clocks, counted while enabled
     - 0
   * - 0x24
     - SLOT_HWM
     - RO, WC
     - 5:0 largest number of clocks used for one slot
     - 0
   * - 0x28
     - DROPS
     - RO, WC
     - 15:0 capture drops (including peaks that are not an SSB), 31:16
       table-full drops
     - 0
   * - 0x2C
     - WINDOW_ENERGY
     - RO
     - 23:0 pfloat of the current window energy
     - 0
   * - 0x30
     - RECORDED
     - RO
     - 31 valid, 22:20 hypothesis, 18:16 SSB index, 13:0 timing of the newest dropped, replaced or abandoned detection
     - 0
   * - 0x34
     - DETECT_COUNT
     - RO, WC
     - 15:0 cells passed to the cell table
     - 0

A write to a partition register takes effect as given in the following
table, whether the partition is enabled or not.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Register
     - Effect of a write
   * - CTRL.enable 0 to 1
     - Restarts the partition. Fill counters, phase accumulator, decimator
       state, timer, detector and capture state start again, and the
       burst sequence number restarts at 0.
   * - CTRL.enable 1 to 0
     - Stops sample intake at once. An open burst is abandoned with no
       close. A report drain already running completes.
   * - CTRL.ssb_l8, SSB_TOLERANCE
     - At the next SSB index lookup.
   * - FREQUENCY
     - At the next input sample.
   * - PSS_THRESHOLD, SSS_THRESHOLD
     - At the next slot.
   * - PEAK_WINDOW
     - At the next detection window.
   * - TIMER_PHASE
     - Loads the timer for the next decimated sample while enabled, and
       for the first decimated sample after enable while disabled.
   * - BURST_CTRL
     - At the next burst open.
   * - STATUS, SLOT_HWM, DROPS, DETECT_COUNT
     - Clears the strobed fields at once.

Timer Values Above the Half-Frame
---------------------------------

The timer counts decimated samples from 0 to 9,599 and wraps to 0. It also
wraps to 0 after 16,383, the largest value of its 14 bits. A TIMER_PHASE
write of v = 9,600 to 16,383 loads v at the same sample as any other value.
The timer then counts up from v to 16,383, which takes 16,384 - v samples,
wraps to 0 and runs from 0 to 9,599 with a period of 9,600 samples again.
From then on it has the phase that a write of v - 6,784 would have given,
so a write of 9,600 ends its pass after 6,784 samples and a write of 16,383
after 1. A read of TIMER_PHASE during the pass returns the values from v
to 16,383.

The outcomes that depend on such a pass, or on a burst offset above 9,599,
are given in the following table. The phase and the offset are used in
normal operation only within 0 to 9,599.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Burst offset 0 to 9,599 during a pass of the timer above 9,599
     - No burst opens in the pass. The next open comes when the timer
       reaches the offset after its wrap.
   * - Burst offset 9,600 to 16,383 while the timer runs within 0 to 9,599
     - No burst opens. BURST_CTRL reads back the offset as written.
   * - Burst offset 9,600 to 16,383 during a pass that reaches it
     - One burst opens, at the sample whose timer equals the offset, as
       for an offset within the half-frame.
   * - PSS detection during a pass of the timer above 9,599
     - The detection's timing is its peak's timer value less 9,600. The
       SSB index lookup, RECORDED and the cell table use that timing.


Report Words
============

Every report word has its type in bits 31:29 and the partition number in
bits 28:27. The partition sends 0 there, and slice p ORs in p. The types are
given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Type
     - Name
     - Payload (bits 26:0)
   * - 000
     - none
     - Never sent. A pop of an empty queue reads 0.
   * - 001
     - cell head
     - 26:17 PCI, 16:14 SSB index, 13:0 count (saturating at 16,383)
   * - 010
     - RSRP sum
     - 23:0 pfloat
   * - 011
     - RSSI sum
     - 23:0 pfloat
   * - 100
     - burst summary
     - 26:15 burst sequence number (12 bits, from 0 after enable,
       wrapping), 14:8 number of cell heads in this burst (saturating at
       127), 7:0 capture and table-full drops counted in DROPS since the
       previous bank swap or enable (saturating at 255)

A cell's three words leave the partition consecutively in the order head,
RSRP, RSSI. The drain of one burst lists each cell in use in cell order and
its SSB indices with a count above zero in index order, and ends with the
burst summary. Words of different partitions may interleave in the queue,
and the order per partition is kept.


Requests That Meet
==================

Loop Slice
----------

The outcomes where software and the loop meet in a slice are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - APB write to a shadow register in the clock of a burst open
     - The open takes the old shadow value. The write lands in the shadow
       register and is applied at a later commit.
   * - Commit written in the clock of a burst open
     - The open does not see it. It is applied at the next open.
   * - Burst open with a commit pending while an update is in flight
     - The commit is applied in the clock after the update writes G, so
       the update uses the old active set.
   * - Burst close while the previous update is in flight (1 to 7 clocks
       after the previous close)
     - Ignored. No update and no gain word.
   * - Burst open during setup, without a commit
     - The active set is unchanged, so no mixed parameter set (for
       example Gmin > Gmax from half a setup) can be loaded.
   * - APB write in the clock of an update (close)
     - Changes only the shadow register. The update uses the active set.
   * - LOOP_STATUS write of 1 in the clock in which an update sets the
       same bit
     - The bit stays set.
   * - LOOP_STATUS W1C write between an update and its state record
     - Word 4 shows the bits before or after the clear. The order is free.
   * - Read of GAIN, LOOP_STATUS or an active register in the clock of an
       update or commit
     - Returns the value before or after it. The order is free.
   * - Four partitions closing in one clock
     - Every slice has its own ``csm_maf``, so every gain word comes in
       cycle c + 10.
   * - State records against an APB read of the loop-state window
     - Records are written first. The read waits for a clock with no
       arriving record word, at most 36 clocks behind four updates, and is
       answered 3 clocks later with the word as it is then.

Report Path
-----------

The outcomes on the report path are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Push and APB pop in one clock
     - Both happen and the level is unchanged.
   * - APB pop of an empty queue in the clock of a push
     - Returns 0 and pops nothing. The pushed word stays in the queue.
   * - APB pop while the read-ahead word is being fetched
     - The transfer waits until the word is there. A pop in cycle t gives
       the next word in cycle t + 4 when no push comes in between. Each
       push in between delays the fetch by one clock.
   * - Four partitions reporting at once
     - Each slice merges its partition's words and those from the east
       round-robin, one word at a time. Nothing is lost and the order per
       partition is kept.
   * - Report queue full
     - Credits stop, the partitions hold their drains, and no word is lost
       or repeated.
   * - Cell-table update against the drain of the closed bank
     - The update is served first and the drain waits.
   * - Burst close before the previous drain has finished
     - The close waits. The open bank keeps accumulating, and the banks
       swap as soon as the drain has ended and no update is in progress.
       Further closes while one waits are taken as the same close, so the
       burst sequence number counts drains.

Detection
---------

A detection's turn at its SSB index, and a group's priority, are defined in
the Liard-CSM Specification, section SSS Detection and Measurement. The
outcomes where detections meet are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Detections in one window with the same hypothesis and timings
       within 4 samples
     - They share one capture taken at the earliest timing, and each is
       scored at its own timing.
   * - Detection with another hypothesis or timing while the capture is
       busy
     - Dropped, counted in DROPS and recorded in RECORDED with its timing,
       hypothesis and SSB index.
   * - Detection against a gathering group at the group's SSB index
     - Replaces the group when its turn exceeds the group's priority, the
       largest turn among the group's members. The replaced members are
       dropped, counted in DROPS, and the group's first timing is recorded
       in RECORDED. Otherwise it joins the group if it fits, or is dropped.
   * - Detection at the busy capture's SSB index
     - Opens a group when its turn exceeds the capture's priority. When
       that group closes, the capture is abandoned in any phase. Its
       unresolved members are dropped and counted in DROPS, the timing of
       its first detection is recorded in RECORDED, and no further cell of
       it is reported.
   * - Groups of equal priority, or at different SSB indices
     - Never pre-empt each other. The earlier group keeps its place.
   * - N timings that collide in every burst at one SSB index
     - Captured in turn in timing order, each at least once in every N
       bursts and exactly once when no two share a capture, at every SSB
       index independently.
   * - Timing within 4 samples of a shared capture that it cannot join
     - Dropped in the burst of that capture, and captured in its turn with
       its own sums, since its turn is counted from the served group's
       latest timing.
   * - Timing within 4 samples of a served group that was not in its
       capture, such as the middle of three timings whose outer two are
       more than 4 samples apart
     - Keeps its turn, since only the served group's own peaks (NID2 and
       rank in the window) have turn 0, and is captured in its turn with
       its own sums or sharing a capture with one neighbour.
   * - Two detections with the same NID2 in one capture
     - The second cannot take the NID1 already assigned to the first, so
       they never resolve to the same PCI.
   * - A 17th new PCI in a bank
     - Dropped and counted as a table-full drop.

Registers and Counters
----------------------

The outcomes where software and the hardware meet on one register are given
in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - W1C write in the clock in which the same sticky bit is set
       (IRQ_STATUS, LOOP_STATUS)
     - The bit stays set.
   * - WC write in the clock of a counter event (STATUS, DROPS,
       DETECT_COUNT)
     - The counter restarts at 1, so the event is not lost.
   * - WC write to SLOT_HWM in the clock of a slot report
     - The register takes that slot's value.
   * - Read of a status register in the clock of an event
     - Returns the value before or after it. The order is free.
   * - Configuration access while a partition is enabled or disabled
     - Allowed for every register, with the effects given in Section 4.4.
   * - TIMER_PHASE write while a burst window runs
     - The window runs on. An open that comes before it closes is ignored.


Resets at the Ports
===================

Core Reset Alone
----------------

A core reset alone clears the partitions, the slices, the report queue
pointers and the core registers. Report words in the chain and in the queue
are lost, and queued state records that are not yet written are lost. The
loop-state SRAM keeps its contents. During the reset the gain outputs are
0, the band inputs are ignored and ``irq`` is 0.

The APB side keeps running. A transfer waiting for the core when
``rst_core_n`` falls is answered in one of two ways. If its normal
completion reaches the APB side before the synchronized core-in-reset
level, it is answered OKAY. It was performed before the fall, and the reset
then clears its effect. Otherwise it ends with PSLVERR within 2 ``pclk``
wait states of the fall (3 if the synchronizer goes metastable) and is
never performed. Every transfer that starts while the APB side sees the
core in reset is answered with PSLVERR without a wait state. After
``rst_core_n`` rises, transfers are refused for about 2 ``clk_core``
cycles plus 4 ``pclk`` cycles, which is the core's reset synchronizer
followed by the core-in-reset flag and its synchronized copy. The first
transfer after that is performed exactly once. By then every partition
and slice is out of reset.

APB Reset Alone
---------------

An APB reset alone clears the APB slave and the ``irq`` synchronizer. While
``presetn`` is low, ``apb_pready`` and ``apb_pslverr`` are 0 and no
transfer completes. The core keeps running, and the loops, the partitions,
the report queue and all registers are unaffected. A transfer cut by
``presetn`` is never answered. A cut write may or may not be performed, and
a cut read pops the report queue or not in the same way. The first transfer
after ``presetn`` rises waits until the core is idle and is then performed
exactly once with its own data.

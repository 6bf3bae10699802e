Bernau-DUC interface
====================

This page gives everything that can be seen at the ports of `duc` and in its
registers. The behaviour behind them is in the Bernau-DUC specification.

Ports
-----

=================  ====  =====  ==========  ==================================================
port               dir   width  clock       meaning
=================  ====  =====  ==========  ==================================================
core_w             in    1      .           core clock, mode W
core_n             in    1      .           core clock, mode N
smp_w              in    1      .           sample clock, mode W
smp_n              in    1      .           sample clock, mode N
hclk               in    1      .           AHB clock
scan_clk           in    1      .           scan shift clock
rst_n              in    1      async       core and sample reset, active low
hresetn            in    1      async       AHB reset, active low
sc_data            in    64     sample      two subcarriers, 16-bit I and Q each
sc_valid           in    1      sample      a beat is presented
sc_last            in    1      sample      last beat of a symbol
sc_ready           out   1      sample      the loader takes a beat
sc_carrier         out   2      sample      carrier whose beat is taken next
tx_data            out   64     sample      antenna 0 in 31:0, antenna 1 in 63:32
tx_valid           out   1      sample      tx_data holds a sample
tx_sync            out   1      sample      first sample of a half subframe
hsel               in    1      hclk        AHB-Lite slave select
haddr              in    12     hclk        byte address
htrans             in    2      hclk        transfer type
hwrite             in    1      hclk        write
hsize              in    3      hclk        transfer size
hwdata             in    32     hclk        write data
hready             in    1      hclk        bus-wide ready
hreadyout          out   1      hclk        this slave's ready
hrdata             out   32     hclk        read data
hresp              out   1      hclk        always OKAY (0)
scan_en            in    1      scan_clk    scan shift enable
scan_mode          in    1      static      test mode, selects scan_clk on every root
scan_in            in    8      scan_clk    chain inputs
scan_out           out   8      scan_clk    chain outputs
=================  ====  =====  ==========  ==================================================

On ``tx_data`` each antenna carries I in its lower 16 bits and Q in its upper
16 bits. On ``sc_data`` the lower 32 bits carry the even subcarrier of the
beat.

Subcarrier port
~~~~~~~~~~~~~~~

A beat is taken on a sample clock edge where ``sc_valid`` and ``sc_ready``
are both high. It belongs to the carrier that ``sc_carrier`` names in that
cycle. ``sc_ready`` never depends on ``sc_valid``, and the front end may hold
``sc_valid`` high while ``sc_ready`` is low. ``sc_last`` is read only on a
beat that is taken. ``sc_ready`` is low while ``rst_n`` is low, while the
radio is idle, during a mode switch, and whenever no load is open.

In release 2.0 the beats of a symbol enter the staging store before its
load opens, so ``sc_ready`` can be high while no load is open. It is low
instead while no admitted symbol has beats left, for one sample period
before the bus moves on to the next symbol, and while the staging store
would pass its bound of 2,042 subcarriers (Bernau-DUC release 2.0: staging
store, section Bus side). The order of the loads, and so of
``sc_carrier``, is the same in both releases, but release 2.0 fixes a
symbol's place and settings at its admission, which can come up to one
symbol before release 1.1 would have opened its load.

The loader takes each symbol's beats as one load, and ``sc_carrier``
decides whose symbol that is. The front end must follow it. The order can
also be derived from the registers. The loads come in the order of the
symbols' start times. Between symbols that start at the same time, the one
with the larger count ``K`` is loaded first, and between equal counts the one
with the lower carrier index. ``K`` is the count that the symbol is loaded
with, taken from its carrier's ``PLACE_c`` as last transferred into the core
(odd counts are described under ``PLACE_c``). Silent symbols have no load and
take no place in the order. For example, with ``count`` 1,200 on carriers 0
and 2 and 2,100 on carriers 1 and 3, the loads of every symbol time come in
the carrier order 1, 3, 0, 2.

The order derived from the registers holds only while the counts of the
carriers whose symbols start together stay unchanged from a few core cycles
before the first of their loads is decided until the last of them. A count
transfer that lands in that time can reorder them, so that a smaller count
is loaded first, and the front end cannot see when a load is decided. In
that case only ``sc_carrier`` gives the order. The exact rule, including a
symbol that a change of spacing holds back and a transfer that lands while a
load is decided, is in Bernau-DUC schedule, section Symbols and load order.

Sample port
~~~~~~~~~~~

While running, ``tx_valid`` is high on every sample clock from ``t = 0`` on,
and ``tx_data`` holds the sample for ``t``. ``tx_sync`` is high with the
sample at the start of each half subframe. ``tx_data`` is zero while
``tx_valid`` is low.

AHB-Lite slave
~~~~~~~~~~~~~~

Only word transfers are defined. ``hsize`` is not checked, and every access
acts on the whole word at ``haddr[11:2]``. ``hresp`` is always OKAY. Reads of
unmapped addresses return zero and writes to them are ignored. ``hreadyout``
is high from the first hclk edge of a reset (the third at power-up) while
``hresetn`` is low, and whenever no data phase is pending.

A read has no wait state, except after ``hresetn`` rises. No data phase
completes before the fifth hclk edge at which ``hresetn`` is high, so an
access in the first cycle after the rise has three wait states. A write to
``CTRL`` or to a carrier's ``CFG`` while that register's previous transfer
into the core is still in flight is held with ``hreadyout`` low until that
transfer has ended, so every write is transferred, in order. Such a write is
also held while ``rst_n`` is low, and completes at the earliest at the fifth
hclk edge after ``rst_n`` rises (the sixth if it rises close to an edge).
The register file sees the fall of ``rst_n`` one hclk edge late, so a write
whose data phase starts at the first edge after the fall completes without
a wait state, and the reset clears it like a write made just before.
Software must therefore not write ``CTRL`` or ``CFG_c`` while it holds
``rst_n`` low.

Registers
---------

==========  =======  =====  ==============================================
address     name     type   reset
==========  =======  =====  ==============================================
0x000       ID       RO     0x0DC0_0001
0x004       CTRL     RW     0 (rst_n)
0x008       STATUS   RO     .
0x00C       ERROR    W1C    0 (rst_n)
0x010       BUSY     RO     0 (rst_n)
0x014       POINTS   RO     0 (rst_n)
0x100+16c   PLACE_c  RW     0 (hresetn)
0x104+16c   CFG_c    RW     0 (hresetn)
==========  =======  =====  ==============================================

``ID`` reads 0x0DC0_0001 in release 1.1 and in release 2.0 alike, so
software cannot tell the two releases apart by it.

CTRL
~~~~

=====  =====  ==================================================
bits   name   meaning
=====  =====  ==================================================
0      run    1 starts a run, 0 stops it
1      mode   0 for mode W, 1 for mode N
2      snap   1 copies the engine counters into BUSY and POINTS, reads as 0
=====  =====  ==================================================

The writes to ``CTRL`` and ``CFG_c`` reach the core one at a time, in
write order. Each transfer ends within 10 hclk cycles of the later of its
write and the end of the transfer before it: one to leave the queue, one in
``CH_LOADED``, and four each in ``CH_REQUEST`` and ``CH_RELEASE``, where
an edge of the request enters the core through two flops and ``cfg_ack``
(three core cycles, 4.9 ns in mode N) and the acknowledge's edge returns
through two hclk flops before the state moves on. In mode W it takes at
most 8 hclk cycles, and a transfer that meets the core clock's change of input in
a mode switch can take 11. A write to ``CTRL`` acts in the core within 4
hclk cycles once the transfers written before it have ended (behind four
``CFG_c`` writes, within 44 hclk cycles of the write), and the ports close
on the next sample edge after that.

A write that changes ``mode`` while idle moves both clock switches and
leaves the radio idle. ``STATUS.mode_n`` follows once they have moved.
``CTRL`` is held through ``hresetn`` and cleared by ``rst_n``.

STATUS
~~~~~~

=====  ===========  ==================================================
bits   name         meaning
=====  ===========  ==================================================
0      running      the core is running (synchronized)
1      mode_n       the clocks are in mode N (synchronized)
2      ctrl_busy    a CTRL transfer is in flight
7:4    cfg_busy     a carrier's settings transfer is in flight, one bit a carrier
=====  ===========  ==================================================

``running`` rises when the run's timing starts, 2,048 core cycles of buffer
clear and up to one sample period after the write of ``CTRL.run`` reaches
the core, falls two sample edges after a stop or a mode switch reaches the
core, when both ports have closed, and after a mode switch stays 0 until
the run restarts in the new mode. ``running`` and ``mode_n`` show the
core's value within two hclk cycles.

ERROR
~~~~~

=====  ==========  ==================================================
bits   name        meaning
=====  ==========  ==================================================
3:0    underrun    a carrier's symbol was late, one bit a carrier
7:4    length      a carrier's sc_last came on the wrong beat
=====  ==========  ==================================================

Writing one to a bit clears it. A flag that is set in the same cycle as it is
cleared stays set.

While ``rst_n`` is low, ``CTRL``, ``ERROR``, ``BUSY``, ``POINTS`` and bits 2:0
of ``STATUS`` read zero.

BUSY and POINTS
~~~~~~~~~~~~~~~

The core counts the core cycles in which the engine is busy and the points
that it has transformed (4,096 or 2,048 at the end of each transform). The
counts restart from zero when the run's timing starts, after the buffer
clear, and a snap before that copies the previous run's counts. Writing
``CTRL`` with ``snap`` set copies both counts into ``BUSY`` and ``POINTS``
through the configuration transfer, and ``STATUS.ctrl_busy`` falls once the
copy is readable. The counts wrap at 2^32. Their ratio is the engine's
cycles per point.

PLACE_c and CFG_c
~~~~~~~~~~~~~~~~~

=========  ======  ======  ==================================================
register   bits    name    meaning
=========  ======  ======  ==================================================
PLACE_c    11:0    first   first bin F, taken modulo N
PLACE_c    28:16   count   active subcarriers K, even, 2 to N
CFG_c      0       en      the carrier is sent
CFG_c      1       khz15   15 kHz spacing (mode N only, ignored in mode W)
CFG_c      15:8    window  window length W, even, 0 to 128
=========  ======  ======  ==================================================

``PLACE_c`` and ``CFG_c`` are shadow registers. A write to ``CFG_c`` transfers
both of the carrier's registers together into the core, which applies them
to the carrier's next symbol as the specification describes. Write
``PLACE_c`` first and ``CFG_c`` last. ``STATUS.cfg_busy`` shows when the
transfer has ended. Bit 0 of ``window`` and values above 128 are taken as
the nearest lower even value up to 128. A ``count`` below 2 or above ``N``
leaves the carrier silent, as if it were disabled, so a count of 1 is
silent. Otherwise bit 0 of ``count`` is ignored, and an odd count is loaded
and ordered as the even count below it (1,651 takes 825 beats and ties with
1,650 on the carrier index). Bits outside the fields read as zero, and
``window`` reads back as written.

In release 1.1 every deadline is met only for the carrier splits and
placements that Bernau-DUC schedule, section Margins, supports. In
particular, when the larger of an antenna's two carriers has more than
1,800 subcarriers, neither carrier may hold bins on both sides of bin N/2
(bin 2,048 at 4,096 points), or its symbols can underrun.

Release 2.0 has no such limit for the NR carrier pairs of its modes. Each
of them meets every deadline at every placement of the schedule model's
sweep (Bernau-DUC release 2.0: staging store, section NR carriers). The
sweep puts an antenna's second carrier 10 bins above the end of its first
and loads the two antennas differently only around DC, so other gaps, and
antennas loaded differently away from DC, have not been run. Splits that
are not NR pairs are in section Supported splits of the same document.

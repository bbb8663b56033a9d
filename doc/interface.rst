Daroca-ISP interface
====================

This document lists what you see at the ports and registers of
``daroca_isp``. The behaviour behind them is in the *Daroca-ISP
specification*.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Side
     - Description
   * - ``clk_core``
     - in
     - 1
     -
     - southwest corner
     - core clock, 1.0 GHz
   * - ``rst_core_n``
     - in
     - 1
     - async
     - southwest corner
     - core reset, active low
   * - ``clk_rx``
     - in
     - 1
     -
     - west
     - bonded receive clock, 159.375 MHz
   * - ``rst_rx_n``
     - in
     - 1
     - async
     - west
     - receive reset, active low
   * - ``link_data``
     - in
     - 128
     - ``clk_rx``
     - west
     - four decoded link words, word 0 in bits 31:0
   * - ``link_kchar``
     - in
     - 16
     - ``clk_rx``
     - west
     - K flag per byte
   * - ``link_valid``
     - in
     - 1
     - ``clk_rx``
     - west
     - the four words are valid
   * - ``vid_data``
     - out
     - 72
     - ``clk_core``
     - east
     - two RGB pixels, even column in bits 35:0
   * - ``vid_sof``, ``vid_eof``
     - out
     - 1 each
     - ``clk_core``
     - east
     - first and last pair of a frame
   * - ``vid_sol``, ``vid_eol``
     - out
     - 1 each
     - ``clk_core``
     - east
     - first and last pair of a line
   * - ``vid_valid``
     - out
     - 1
     - ``clk_core``
     - east
     - a pair is offered
   * - ``vid_ready``
     - in
     - 1
     - ``clk_core``
     - east
     - the sink takes the pair
   * - ``pclk``
     - in
     - 1
     -
     - north
     - APB clock, 100 MHz
   * - ``presetn``
     - in
     - 1
     - async
     - north
     - APB reset, active low
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1 each
     - ``pclk``
     - north
     - APB4 control
   * - ``paddr``
     - in
     - 16
     - ``pclk``
     - north
     - byte address; bits 1:0 are ignored
   * - ``pwdata``
     - in
     - 32
     - ``pclk``
     - north
     - write data
   * - ``pstrb``
     - in
     - 4
     - ``pclk``
     - north
     - write byte strobes
   * - ``pprot``
     - in
     - 3
     - ``pclk``
     - north
     - accepted and ignored
   * - ``prdata``
     - out
     - 32
     - ``pclk``
     - north
     - read data, 0 for a write or an error
   * - ``pready``
     - out
     - 1
     - ``pclk``
     - north
     - transfer ends
   * - ``pslverr``
     - out
     - 1
     - ``pclk``
     - north
     - transfer failed
   * - ``irq``
     - out
     - 1
     - ``pclk``
     - north
     - any enabled status bit is set
   * - ``scan_mode``
     - in
     - 1
     - static
     - south
     - test mode, 0 in operation
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - south
     - scan shift enable, 0 in operation
   * - ``scan_in``
     - in
     - 16
     - ``scan_clk``
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - ``scan_clk``
     - south
     - scan chain outputs

Registers
---------

Registers are 32 bits wide at word addresses. Bits that are not listed read 0
and ignore writes. Byte strobes apply to every writable register except
``TABLE_DATA``. Register accesses finish in their first access cycle
(``pready`` high with ``penable``). An address that is not listed is answered
with ``pslverr``, and a read of it returns 0. Writes to read-only registers
are ignored without an error.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x00``
     - ``ID``
     - RO
     - ``0xDA18rr0n``
     - [31:16] block code ``0xDA18``, [15:8] revision ``rr`` (2 for the
       1.0 GHz block, 3 for the 1.1 GHz grade), [3:0] ``GRAD_DIRS``
   * - ``0x04``
     - ``CONTROL``
     - RW
     - 0
     - [0] ``ENABLE``: run the video path
   * - ``0x08``
     - ``STATUS``
     - RO
     - 0
     - [0] ``IDLE``: the core is idle and has seen ``ENABLE`` at 0
   * - ``0x0C``
     - ``MODE``
     - RW, locked
     - 0
     - [0] ``GAIN_EN``, [1] ``STATIC_EN``, [2] ``DYNAMIC_EN``, [5:4] ``BAYER``
       (0 RGGB, 1 GRBG, 2 GBRG, 3 BGGR)
   * - ``0x10``
     - ``GEOMETRY``
     - RW, locked
     - ``0x04380780``
     - [12:0] ``WIDTH``, [28:16] ``HEIGHT``, each even and 8 to 4,096;
       reset 1,920 x 1,080
   * - ``0x14``
     - ``THRESHOLD``
     - RW, locked
     - ``0x01000100``
     - [11:0] ``HOT``, [27:16] ``COLD``
   * - ``0x18``
     - ``LINK_TIMEOUT``
     - RW, locked
     - 1,024
     - [19:0] ``clk_rx`` cycles, 16 or more
   * - ``0x1C``
     - ``IRQ_STATUS``
     - W1C
     - 0
     - sticky status bits, below
   * - ``0x20``
     - ``IRQ_ENABLE``
     - RW
     - 0
     - one enable per ``IRQ_STATUS`` bit
   * - ``0x24``
     - ``FRAME_COUNT``
     - RO
     - 0
     - frames sent, modulo 2^32
   * - ``0x28``
     - ``TABLE_ADDR``
     - RW
     - 0
     - [12] ``TABLE`` (0 gain, 1 defect list), [11:0] ``INDEX``
   * - ``0x2C``
     - ``TABLE_DATA``
     - RW, locked
     - unknown
     - the entry at ``TABLE_ADDR``, below

``irq`` is high while any bit of ``IRQ_STATUS`` is set together with its bit of
``IRQ_ENABLE``. It is registered, so it follows a change one ``pclk`` cycle
later.

.. list-table:: ``IRQ_STATUS`` bits
   :header-rows: 1

   * - Bit
     - Name
     - Set when
   * - 0
     - ``FRAME_DONE``
     - the pair with ``vid_eof`` has been taken by the sink
   * - 1
     - ``CRC_ERROR``
     - an FC frame's CRC word is wrong
   * - 2
     - ``FC_ERROR``
     - an FC frame is cut, too long, too short or holds a K character; in
       revision 2 also the first SOF after an EOF when fewer than 6 ordered
       sets came between them
   * - 3
     - ``HEADER_ERROR``
     - a container header fails its checks
   * - 4
     - ``OVERFLOW``
     - payload was dropped because the FIFO was full
   * - 5
     - ``LINK_TIMEOUT``
     - a frame was cut by the link time-out
   * - 6
     - ``LINE_SHORT``
     - a line was completed by padding
   * - 7
     - ``LINE_LONG``
     - excess payload of a line was dropped
   * - 8
     - ``LINE_MISSING``
     - whole rows were padded
   * - 9
     - ``LINE_ORDER``
     - a LINE_START was out of order or beyond ``HEIGHT``
   * - 10
     - ``IDLE``
     - 1.1 GHz grade (revision 3) only: ``STATUS.IDLE`` rose from 0 to 1 as ``pclk`` sees it
       (the path has stopped); it is 0 at reset and is set a few ``pclk``
       cycles after an APB reset once the core is idle; in the 1.0 GHz block
       the bit reads 0 and its ``IRQ_ENABLE`` bit is not stored

A write of 1 clears a bit. When an event and a clearing write meet in the same
``pclk`` cycle, the bit stays set. Events of different kinds that coincide all
set their bits. ``FRAME_COUNT`` counts in the ``pclk`` domain, so a read while
it counts returns a value that was true in the cycle of the read.

In revision 3 the ``IDLE`` bit follows the same rules; what each reset does to
it is given in the *Daroca-ISP specification*, section *Revision 3: the IDLE
interrupt*.

Locked registers and tables
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write to ``MODE``, ``GEOMETRY``, ``THRESHOLD`` or ``LINK_TIMEOUT``, and any
access to ``TABLE_DATA``, is accepted only while ``CONTROL.ENABLE`` is 0 and
``STATUS.IDLE`` is 1. Otherwise it ends with ``pslverr`` and changes nothing,
and a read returns 0. A write to those four registers also needs the link
side to have been seen to hold ``ENABLE`` at 0, two to three ``clk_rx``
cycles and two ``pclk`` cycles after ``ENABLE`` falls, or after an APB reset.
While ``clk_rx`` is stopped with the link side still holding 1, such a write
ends with ``pslverr``. A write of a value outside a field's range (an odd or
out-of-range ``WIDTH`` or ``HEIGHT``, a ``LINK_TIMEOUT`` below 16) also ends
with ``pslverr`` and changes nothing. The range is checked on the field as the
byte strobes leave it.

Table entries
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``TABLE``
     - ``INDEX``
     - ``TABLE_DATA`` fields
   * - 0, gain
     - column, 0 to 4,095
     - [11:0] gain in units of 1/1024, [27:16] offset (two's complement)
   * - 1, defect list
     - entry, 0 to 1,023
     - [11:0] column, [27:16] row, [31] valid

Bits of ``TABLE_DATA`` outside an entry's fields are not stored and read 0.
A ``TABLE_DATA`` access reads or writes the entry at ``TABLE_ADDR`` and, when it
ends without an error, increments ``INDEX`` by one (modulo 4,096). A write must
have all four byte strobes set, else it ends with ``pslverr``. A defect-list
access with ``INDEX`` of 1,024 or more ends with ``pslverr``. The access holds
``pready`` low while it crosses to ``clk_core`` and back (4 wait states at
the nominal clock periods). If the core enters reset during the access, it
ends with ``pslverr`` or, if the core completed it before its reset or
received it only after the reset, may end without it. A read that ends without ``pslverr`` returns the
entry, and a write that ends without it has taken effect. A write that ends
with ``pslverr`` may or may not have taken effect.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Locked write or table access while enabled or not idle
     - ``pslverr``, nothing changes
   * - ``CONTROL.ENABLE`` cleared in mid-frame
     - the frame completes, or is padded after 65,536 core cycles without
       data, then ``IDLE`` becomes 1
   * - ``ENABLE`` set while a frame is arriving
     - the path starts at the next SOFi3
   * - ``ENABLE`` cleared as an SOFi3 arrives
     - the frame comes out whole or not at all
   * - ``FRAME_COUNT`` read while it counts
     - the value in the cycle of the read
   * - Event and clearing write in one cycle
     - the bit stays set
   * - Errors that coincide
     - each sets its own bit
   * - FIFO full
     - payload dropped up to the next LINE_START, ``OVERFLOW`` set, the
       frame keeps its size
   * - Sink stall (``vid_ready`` low)
     - the pipeline stops once the skid buffer is full, and the FIFO fills;
       no pair is lost or repeated
   * - Table access and core reset
     - ``pslverr``, or an ordinary end if the core completed the access
       before its reset or received it only after it

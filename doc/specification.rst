Daroca-ISP specification
========================

Daroca-ISP receives one ARINC 818 camera link and turns its Bayer video into
corrected RGB. Four bonded lanes arrive from the PCS, already 8b/10b-decoded,
as 128 data bits and 16 K-flags per cycle of ``clk_rx``. The link deframer
finds the Fibre Channel frames, checks their CRC, reads the ADVB container
header, drops ancillary data and writes the video payload into a two-clock
FIFO. On the ``clk_core`` side the pipeline unpacks two 12-bit pixels per
cycle, applies a per-column gain and offset, replaces defective pixels,
demosaics and sends two 36-bit RGB pixels per cycle east on valid/ready. An
APB4 slave on ``pclk`` loads the tables and the configuration.

The block is one flat level, ``daroca_isp``, implemented in ASAP7 at a
1.0 GHz core clock. The enhanced-vision processor carries two copies, one per
camera link. Ports and registers are listed in the *Daroca-ISP interface*
document. This document gives the behaviour that you need to use the block
and to verify it.

.. contents::
   :local:
   :depth: 1

Data flow
---------

.. code-block:: text

   link (clk_rx)                                   clk_core
   ------------                                    --------
   link_data  -> link_deframer -> cdc_fifo -> pixel_unpack -> column_gain
                                                 -> defect_fix -> demosaic
                                                 -> video_out -> vid_data

   APB (pclk) -> apb_regs -> configuration, tables, status

Every stage from the unpacker to the output skid buffer advances together.
One ``advance`` decision per cycle moves every stage by one pixel pair, so the
pipeline holds no handshakes between its stages.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Domain
   * - ``clk_core``
     - 1.000 ns
     - chip PLL, southwest corner pin
     - FIFO read side to the output
   * - ``clk_rx``
     - 6.2745 ns (159.375 MHz)
     - bonded receive clock from the PCS
     - deframer and FIFO write side
   * - ``pclk``
     - 10 ns
     - APB clock
     - register file
   * - ``scan_clk``
     - 10 ns
     - tester, through the chip's clock controller
     - every register, in shift mode only

The three functional clocks are asynchronous to each other. Every crossing
uses a two-flop synchronizer (``sync_2ff``), or data that is held stable and
qualified by such a synchronizer.

``clk_rx`` may stop and start again while ``rst_rx_n`` is high. An open frame
then ends by the 65,536-cycle pad once ``ENABLE`` is 0, and the link side
resumes with the clock.

In mode ``func``, ``scan_mode`` and ``scan_en`` are 0. In mode ``shift`` both
are 1, and the chip delivers ``scan_clk`` on ``clk_core``, ``clk_rx`` and
``pclk``. The block has no clock multiplexer. There are 16 scan chains, none of
which mixes clock domains.

Resets
------

Each domain has its own active-low reset (``rst_core_n``, ``rst_rx_n``,
``presetn``). It is asserted asynchronously and released through a
``reset_sync`` wrapper in its domain, two clock edges after the port rises.
Every other register resets synchronously from that wrapper's output. In scan
mode the wrappers pass the port straight through.

Each reset must be held low for at least 4 cycles of its own clock, with that
clock running: 4 ns for ``rst_core_n``, 25.1 ns for ``rst_rx_n`` and 40 ns for
``presetn``. This covers the reset synchronizer and the regional clock gates,
whose enable registers reset to 1 so that every gated register sees clock
edges during reset. The crossings that a reset must clear (the FIFO pointers,
the table-access and event handshakes) finish by themselves after the release
and need no longer pulse.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - Reset
     - Outcome
   * - ``rst_core_n``
     - The core pipeline, unpacker and output are cleared. ``vid_valid`` is 0
       from the first edge in reset until the first pair of the next complete
       frame, so a frame in progress ends without ``vid_eof``. The FIFO is
       emptied, and the writer discards link data until the next start of
       frame. ``STATUS.IDLE`` reads 0 and table accesses are answered with
       ``pslverr``. Registers and table contents are kept.
   * - ``rst_rx_n``
     - The deframer returns to its idle state and the FIFO is emptied. The
       core treats the frame in progress as cut: it pads the rest of the frame
       and flushes it, so the sink still sees every line of that frame. After
       the release the writer starts at the next start of frame.
   * - ``presetn``
     - Every register returns to its reset value. ``CONTROL.ENABLE`` becomes
       0, so the video path stops at the end of the frame in progress (or
       after the stall time-out below) and no new frame starts. The core and
       the link side keep the old configuration (``MODE``, ``GEOMETRY``,
       ``THRESHOLD``, ``LINK_TIMEOUT``) until both have been seen to hold
       ``ENABLE`` at 0, a few ``pclk`` cycles after the reset ends, so a frame
       that either side started before it saw the 0 completes with the
       configuration that it captured. Until then those registers read their
       reset values and refuse writes, and a write of ``ENABLE`` = 1 reaches
       neither side, so the first frame after it uses the reset values. Table
       contents are kept. ``pready`` is 0 while the APB logic is in reset.

When resets overlap, each acts as above. No port accepts a transfer while the
logic behind it is in reset: the link data is discarded, ``vid_valid`` is 0,
``pready`` is 0 during an APB reset, and a table access is answered with
``pslverr`` while the core is in reset.

An event that occurs while the APB logic is in reset is lost. An event that
occurs within 8 cycles of the receiving clock before a reset of its source
domain may be lost, and one that occurs within 8 cycles before an APB reset
may still set its status bit after the reset. The frame counter
follows the same rule.


FIFO reset handshake
~~~~~~~~~~~~~~~~~~~~

Each side of the FIFO learns of the other side's reset only through
synchronizers, so both edges of a foreign reset arrive synchronously. A side
in reset, or one that sees the other side halted, stops reading or writing and
raises its own halt flag. A side clears its pointer only when it is halted and
sees the other side's halt flag, so neither pointer moves while the other side
can still use it. It then raises a cleared flag. A side resumes when its own
reset has ended and it sees the other side's cleared flag. It drops its halt
flag first, and its cleared flag only once it sees the other side's halt flag
low, so the four flags step through their states one bit at a time. After its
own reset a side waits two edges before it acts on the other side's flags,
because its synchronizers are reset too. A reset that arrives after the
pointers are cleared and before the side runs again starts no new round,
because the FIFO is already empty. The halt and cleared flags each cross
through their own ``sync_2ff``. The marker bits are cleared with the write
pointer, not by reset.
While the handshake runs the writer discards link data, and after it the
writer waits for the next start of frame.

Link input
----------

Each ``clk_rx`` cycle with ``link_valid`` high carries four 32-bit words in
time order. Word *i* is ``link_data[32*i+31:32*i]``. Bits ``[31:24]`` of a word
are its first byte on the line, and ``link_kchar[4*i+3]`` flags that byte as a
K character (``link_kchar[4*i+b]`` flags the byte at bits ``[8*b+7:8*b]``). A
cycle with ``link_valid`` low carries no words.

An ordered set is a word whose first byte is K28.5 (``0xBC`` with its K flag
set) and whose other three K flags are clear. The deframer recognises:

.. list-table::
   :header-rows: 1

   * - Word
     - Name
     - Meaning here
   * - ``0xBCB55656``
     - SOFi3
     - start of the first FC frame of a video frame (a container)
   * - ``0xBCB53636``
     - SOFn3
     - start of any other FC frame
   * - ``0xBC957575`` or ``0xBCB57575``, ``0xBC95D5D5`` or ``0xBCB5D5D5``
     - EOFt, EOFn
     - end of an FC frame, in either running-disparity form
   * - any other ordered set
     - primitive
     - ignored outside FC frames, except that revision 2 counts it for the
       spacing check

Outside FC frames, words that are not ordered sets are ignored. At least 6
ordered sets must separate an EOF from the next SOF, as Fibre Channel
requires. When an SOF comes four words or fewer after an EOF (three or
fewer words between them), the CRC of the FC frame that the EOF ends may not
be checked, so ``CRC_ERROR`` may stay clear for it. Revision 1 of the block (``ID`` bits [15:8] read
1) relies on the spacing and does not check it. Revision 2 checks it and sets
``IRQ_STATUS.FC_ERROR`` when the spacing is short, as described under
*Ordered-set spacing* below, so that an FC frame whose CRC went unchecked
never passes without a status bit.
When two FC frames in a row are cut by an SOF with fewer than two ordered sets
before it, the deframer can drop payload up to the next marker with
``OVERFLOW`` set although the FIFO is not full, and can lose a FRAME_END, for
which the next FRAME_START then stands in. When several lines in a row are cut
this way, a LINE_START can be lost as well (seen with 24-pixel lines), which
also sets ``LINE_MISSING`` and ``LINE_LONG``. An SOF may fall on any of the four word positions, and the deframer
aligns the frame's words from there.

Ordered-set spacing
~~~~~~~~~~~~~~~~~~~

This check is in revision 2 only. The deframer counts, in link order, the
ordered sets that follow each EOF, at every word position. The EOF itself and
the SOF are not counted. Words that are not ordered sets, cycles with
``link_valid`` low and the link time-out add nothing to the count and do not
end it, so the count runs on across ``link_valid`` gaps. When the EOF and
the SOF arrive in the same cycle, the ordered sets between them in that cycle
count.

The first SOF after an EOF, SOFi3 or SOFn3, sets ``IRQ_STATUS.FC_ERROR`` when
fewer than 6 ordered sets came between them. Only that SOF is checked: every
SOF ends the count, so a later SOF with no EOF between (which cuts the open
FC frame and sets ``FC_ERROR`` for that reason) is not checked again, and
neither is an SOF that follows such a cut. Every EOF, within an FC frame or
not, starts a new count. The FC frame that the SOF starts and the one that
the EOF ends are otherwise handled exactly as in revision 1: payload, markers
and every other status bit are the same for both revisions.

After a reset of the ``clk_rx`` domain, an SOF is checked only when an EOF
has arrived since the reset ended. Link words are accepted from the third
rising edge of ``clk_rx`` after ``rst_rx_n`` rises; words sampled at earlier
edges are discarded. So an ``rst_rx_n`` pulse between an EOF and the next SOF
leaves that SOF unchecked, whatever the spacing, and so does an SOF at the
first edge at which words are accepted again.

The event is registered at the second rising edge of ``clk_rx`` after the
edge at which the SOF is sampled at the port, in the register that holds the
deframer's other FC errors, and then crosses to ``pclk`` like the deframer's
other events. When no earlier event is still crossing, a read of
``IRQ_STATUS`` whose setup phase ends at or after the sixth rising edge of
``pclk`` that follows the fourth rising edge of ``clk_rx`` after the SOF's
edge returns ``FC_ERROR`` at 1, and one that ends earlier may return 0 or 1.
An earlier event that is still crossing delays it by at most one round trip
of the crossing (two synchronizers each way), so at the nominal clock periods
a read whose setup phase ends 300 ns or more after the SOF's edge returns 1 in
every case. A reset of either domain before that time may lose the event, and
an APB reset may let it set the bit after the reset, as for every event (see
*Resets*).

FC frames
~~~~~~~~~

An FC frame is SOF, six header words, 0 to 528 payload words, one CRC word
and EOF. The deframer reads these header fields:

.. list-table::
   :header-rows: 1

   * - Header word
     - Bits
     - Field
     - Use
   * - 0
     - 31:24
     - R_CTL
     - must be ``0x44``, else the FC frame is not video and is dropped
   * - 2
     - 31:24
     - TYPE
     - must be ``0x61``, else the FC frame is dropped
   * - 2
     - 19
     - F_CTL End_Sequence
     - 1 in the last FC frame of a video frame
   * - 5
     - 31
     - Parameter, LINE_START
     - the payload begins a video line
   * - 5
     - 30
     - Parameter, ANCILLARY
     - the payload is an ancillary object. The FC frame is dropped whole, and
       its LINE_START bit writes no marker.
   * - 5
     - 11:0
     - Parameter, LINE
     - the line number (row) that the payload belongs to

The CRC word is CRC-32 with the parameters of CRC-32/BZIP2 (polynomial
``0x04C11DB7``, initial value ``0xFFFFFFFF``, no reflection, final XOR
``0xFFFFFFFF``), computed over the six header words and the payload words, each
word most significant byte first. The check value of the ASCII string
``123456789`` is ``0xFC891918``.

Payload is passed on as it arrives, before the CRC word is seen, so a CRC
error cannot withdraw it. It sets ``IRQ_STATUS.CRC_ERROR``.

The CRC is checked on every FC frame with at least 7 words between its SOF
and EOF, whether or not it carries video, except where the next SOF
follows the EOF within four words (see *Link input*).

An FC frame is in error, and sets ``IRQ_STATUS.FC_ERROR``, in these cases:

* It is cut by a new SOF, or by any other ordered set, before its EOF. The
  last word before the cut is dropped, because it may be the CRC word.
* It reaches 536 words after the SOF without an EOF. The rest, up to the next
  ordered set, is dropped. An EOF that then ends it still ends the video frame
  when End_Sequence is set.
* It has fewer than 7 words between the SOF and the EOF, so the header and
  the CRC word are not complete. The FC frame is dropped.
* A word inside it carries a K flag and is not an ordered set. The word is
  passed on as data.

An FC frame counts as video only once its header shows R_CTL ``0x44`` and TYPE
``0x61``. An SOFi3 whose header fails this neither starts nor cuts a video
frame.

ADVB container
~~~~~~~~~~~~~~

A video frame is one ADVB container. Its first FC frame starts with SOFi3 and
carries the 22-word container header followed by ancillary data. The deframer
reads these header words and drops the rest of that FC frame's payload:

.. list-table::
   :header-rows: 1

   * - Container word
     - Bits
     - Field
     - Check
   * - 0
     - 31:16
     - container count
     - not checked
   * - 10
     - 31:16
     - pixels per line
     - equal to ``GEOMETRY.WIDTH``
   * - 10
     - 15:0
     - lines per frame
     - equal to ``GEOMETRY.HEIGHT``
   * - 11
     - 7:0
     - pixel format
     - ``0x0C`` (12-bit Bayer)

A failed check, or a container FC frame with fewer than 22 payload words, sets
``IRQ_STATUS.HEADER_ERROR``. Only a container that starts a video frame is
checked, so ``HEADER_ERROR`` is never set while the path is disabled. The
frame is still processed with the programmed geometry.

The video payload follows in FC frames that start with SOFn3. Each video line
is a bit stream of 12-bit pixels, most significant bit first, starting at bit
31 of the first payload word of the FC frame whose LINE_START bit is set. A
line may continue over several FC frames, which then have LINE_START clear and
the same LINE number. The LINE field of an FC frame with LINE_START clear, and
the Parameter of the container FC frame, are ignored. The last payload word of
a line is padded with zeros. Lines are numbered from 0 at the top of the
frame.

Frame start and enable
~~~~~~~~~~~~~~~~~~~~~~

The writer starts a video frame at an SOFi3 that arrives while the path is
enabled (``CONTROL.ENABLE`` as seen in the ``clk_rx`` domain) and the FIFO is
not in its reset handshake. Until then it drops every FC frame. Once in a
frame, the writer continues to its end even if the path is disabled.

The frame ends at the EOF of the FC frame that has End_Sequence set. It is
cut when an SOFi3 with a video header arrives before its end. It is also cut
when the ``LINK_TIMEOUT`` − 1 cycles of ``clk_rx`` that follow the cycle of
its last word, counting cycles with ``link_valid`` low, bring no word of a
video FC frame, whose words count from its TYPE word. A cut by the time-out
(``IRQ_STATUS.LINK_TIMEOUT``) also ends the FC frame in progress, if any,
which then sets ``FC_ERROR`` too.

Crossing FIFO
-------------

The FIFO holds 128 entries of 128 data bits and one marker bit. The data bits
are stored in two ``fakeregfile_128x64`` macros (bits 63:0 in ``u_ram_lo``, bits
127:64 in ``u_ram_hi``), and the marker bits in a flip-flop array that shares
the Gray-coded pointers.

A payload entry (marker bit 0) carries 128 bits of the current line's bit
stream, with its first bit at bit 127. Payload entries carry four payload
words each, the first word at bits 127:96, so a line's first payload word
always starts a fresh entry, and the entry that ends a line is padded with
zeros.

A marker entry (marker bit 1) carries no payload:

.. list-table::
   :header-rows: 1

   * - Bits 127:124
     - Marker
     - Written when
   * - 1
     - FRAME_START
     - the writer starts a frame at an SOFi3
   * - 2
     - LINE_START, with the line number in bits 11:0
     - an FC frame with LINE_START set begins
   * - 3
     - FRAME_END
     - the frame ends normally
   * - 4
     - FRAME_CUT
     - the frame is cut by a time-out or a new SOFi3

All other marker bits are 0.

When a payload entry meets a full FIFO, the writer drops payload up to the
next LINE_START and sets ``IRQ_STATUS.OVERFLOW``. A marker that meets a full
FIFO is held in a one-entry buffer and written as soon as there is room. A
newer marker replaces a held LINE_START, and a FRAME_START replaces any held
marker. The line numbers let the reader keep its place even when a
LINE_START is lost.

Core pipeline
-------------

Geometry
~~~~~~~~

A frame has ``WIDTH`` pixels per line and ``HEIGHT`` lines, both even and 8 to
4,096, from the ``GEOMETRY`` register. The configuration is taken by
each side at its own start of frame, and can only be written while the path
is disabled and idle, so both sides always agree.

Unpacker and geometry enforcement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The unpacker (``pixel_unpack``) reads the FIFO and produces exactly
``HEIGHT`` lines of ``WIDTH`` pixels for every frame that it starts, two
pixels per advance. The even-column pixel comes first in the bit stream.

.. list-table::
   :header-rows: 1

   * - Entry seen
     - Unpacker action
   * - FRAME_START while idle and enabled
     - starts a frame at row 0 and captures the configuration
   * - FRAME_START inside a frame
     - ends the current frame as for FRAME_CUT, then starts the new frame
   * - LINE_START *n*
     - first completes the open line, if any, by padding, which moves the
       current row to the next one
   * - LINE_START *n* at or beyond the current row and below ``HEIGHT``
     - then pads every row before *n* and opens row *n*
   * - LINE_START *n* below the current row, or at or beyond ``HEIGHT``
     - then sets ``LINE_ORDER`` and drops payload up to the next marker
   * - payload with a line open
     - unpacks pixels until the line holds ``WIDTH`` of them; the line stays
       open until the next marker, and entries beyond
       ``ceil(12 * WIDTH / 128)`` for the line are dropped and set
       ``LINE_LONG``
   * - payload with no line open
     - dropped
   * - FRAME_END or FRAME_CUT
     - completes the open line, pads the remaining rows, then flushes
   * - any entry while idle
     - dropped

Padding produces pixels of value 0, which then pass through the gain stage
like any other pixel. Completing an open line by padding sets ``LINE_SHORT``
when at least one pixel was padded, even if the line received no payload, and
padding rows that were never opened sets ``LINE_MISSING``. Zero bits at the
end of a line's last FIFO entry count as pixels, so ``LINE_SHORT`` is set only
when the line's entries hold fewer than ``WIDTH`` pixels. A repeated
LINE_START for the open row therefore sets ``LINE_ORDER``. When
the FIFO is emptied by a ``clk_rx`` reset, the unpacker acts as for
FRAME_CUT.

Padding runs at one pair per cycle, but each change into or out of padding
costs 4 to 8 cycles.

After the last row the unpacker runs the flush: four rows of flush pairs, each
``WIDTH/2`` advances long, then 64 empty advances that carry the last outputs
to the skid buffer. The flush moves the two windowed stages past the bottom of
the frame, with mirrored rows. The unpacker then accepts the next
FRAME_START.

When the path is disabled and a frame is open, the unpacker waits for data as
usual, but if no entry arrives for 65,536 ``clk_core`` cycles, counted from the
later of the core seeing ``ENABLE`` at 0 and its last entry, it ends the frame
as for FRAME_CUT. This lets software stop the block without a working link.
The pipeline is idle when the unpacker is outside a frame and the flush has
ended. While the path is disabled and idle, the unpacker reads and drops every
FIFO entry, so the FIFO is empty when the path is enabled again.

Column gain and offset
~~~~~~~~~~~~~~~~~~~~~~

Each column *c* has a 12-bit unsigned gain *g* in units of 1/1024 and a
12-bit two's-complement offset *o*. With ``MODE.GAIN_EN`` set, a pixel *p* in
column *c* becomes

.. math::

   p' = \min(4095, \max(0, \lfloor (p \cdot g + 512) / 2^{10} \rfloor + o))

With ``GAIN_EN`` clear, *p'* = *p*. Even columns are held in
``u_column_gain.u_table_even`` and odd columns in ``u_table_odd``, at address
*c*/2.

Windows and border mirroring
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The defect stage and the demosaic each see, for every output pair, a window
of five rows and six columns centred on the pair. Pixels outside the frame
are mirrored in whole 2 x 2 Bayer tiles about the border tile: row -2 reads
row 2, row -1 reads row 3, row ``HEIGHT`` reads row ``HEIGHT``-4 and row
``HEIGHT``+1 reads row ``HEIGHT``-3, and columns alike. Every out-of-frame
coordinate therefore moves by 4 toward the inside. This keeps the Bayer phase
of every mirrored pixel, and no pixel ever finds itself among its own
same-colour neighbours. A plain mirror about the border row would return the
pixel itself as a neighbour in rows 1 and ``HEIGHT``-2, where a hot pixel
could then never exceed its neighbours.

One exception applies. When the demosaic forms output row 0, row 3 of its
input has not arrived yet, so its window reads row -1 as row 1 for that row
only. Row -1 and row 1 have the same Bayer phase, and the demosaic compares no
pixel with its own neighbours, so the plain mirror does no harm there. Each stage holds five ``fakeram7_2048x39`` line
buffers with two pixels per word (bits 11:0 the even column, bits 23:12 the
odd column, bits 38:24 written as 0). One buffer is written while the other
four are read, and the rotation advances at each line.

Defect replacement
~~~~~~~~~~~~~~~~~~

For a pixel *P* at row *r*, column *c*, the eight same-colour neighbours are
the pixels at rows *r*-2, *r*, *r*+2 and columns *c*-2, *c*, *c*+2 other than
*P* itself, after mirroring. Let *lo* and *hi* be their minimum and maximum,
and *s0* to *s7* their values in ascending order. The median is

.. math::

   m = \lfloor (s_3 + s_4 + 1) / 2 \rfloor

*P* is flagged when ``MODE.DYNAMIC_EN`` is set and *P* > *hi* + ``HOT`` or
*P* + ``COLD`` < *lo*, or when ``MODE.STATIC_EN`` is set and the static list
matches it. A flagged pixel is replaced by *m*. The neighbours are always the
pixels as they enter the stage, never replaced ones.

The static list holds up to 1,024 entries, entry *i* in bank *i* mod 4 at
address *i*/4. Each entry has a valid bit, a row and a column, and the list
must be in strictly increasing raster order (row, then column) and ended by
an entry with the valid bit clear, or be full, and no valid entry may have a
column of ``WIDTH`` or more. It is matched two entries per pair, which is
exact for such a list. For a pair in row *r* at columns *c*
and *c*+1, with position *A* = 4096 *r* + *c* and *B* = *A* + 1, and entries
*e0* and *e1* at the list pointer *q* and *q*+1 (an index beyond 1,023 is
invalid):

* *e0* is consumed when it is valid and its position is at most *B*.
* *e1* is consumed when *e0* is consumed, *e1* is valid and its position is
  at most *B*.
* The even pixel is matched when *e0* is valid and its position is *A*.
* The odd pixel is matched when *e0* is valid and its position is *B*, or
  when *e0* is consumed and *e1* is valid with position *B*.
* *q* advances by the number of entries consumed, and is 0 at the first pair
  of each frame.

While ``STATIC_EN`` is clear the pointer stays at 0, so the list need not be
loaded.

Demosaic
~~~~~~~~

The colour of each site follows ``MODE.BAYER``, which gives the colours of the
top-left 2 x 2 tile: 0 is RGGB, 1 GRBG, 2 GBRG and 3 BGGR. Every line
alternates green with one other colour, so each pair holds one green site and
one red or blue site, called X below, with Y the remaining colour.

All formulas read the mirrored window. Offsets (*dr*, *dc*) are relative to
the site that is being estimated, ``>>`` is an arithmetic shift (a floor
division), and clamp limits a value to 0 to 4,095.

**Green at the X site of the pair.** With *X0* the site's value, the
gradients are

.. list-table::
   :header-rows: 1

   * - Direction
     - Gradient
     - Estimate
   * - H
     - \|G(0,-1) - G(0,1)\| + \|2 X0 - X(0,-2) - X(0,2)\|
     - (2 G(0,-1) + 2 G(0,1) + 2 X0 - X(0,-2) - X(0,2) + 2) >> 2
   * - V
     - \|G(-1,0) - G(1,0)\| + \|2 X0 - X(-2,0) - X(2,0)\|
     - (2 G(-1,0) + 2 G(1,0) + 2 X0 - X(-2,0) - X(2,0) + 2) >> 2
   * - A (rising diagonal)
     - \|Y(-1,1) - Y(1,-1)\| + \|2 X0 - X(-2,2) - X(2,-2)\|
     - (S + 2 X0 - X(-2,2) - X(2,-2) + 2) >> 2
   * - D (falling diagonal)
     - \|Y(-1,-1) - Y(1,1)\| + \|2 X0 - X(-2,-2) - X(2,2)\|
     - (S + 2 X0 - X(-2,-2) - X(2,2) + 2) >> 2

where *S* = G(-1,0) + G(1,0) + G(0,-1) + G(0,1). ``GRAD_DIRS`` is a
parameter of the design (2, 3 or 4, reported in the ``ID`` register) and uses
the first two, three or four directions in the order H, V, A, D. The
direction with the smallest gradient is chosen, the earlier one on a tie, and
the green estimate *Ĝ* is the clamped estimate of that direction.

**Green at a neighbouring site.** At any other red or blue site the estimate
reaches only one pixel. With *dh* = \|G(0,-1) - G(0,1)\| and
*dv* = \|G(-1,0) - G(1,0)\|, it is (G(0,-1) + G(0,1) + 1) >> 1 when
*dh* < *dv*, (G(-1,0) + G(1,0) + 1) >> 1 when *dv* < *dh*, and
(G(0,-1) + G(0,1) + G(-1,0) + G(1,0) + 2) >> 2 when they are equal. Six
estimates are formed per pair: *Ĝ* at the pair's X site and this one at the
four diagonal neighbours of the X site and at the X site on the far side of
the green site. All lie inside the window.

**Output at the X site.** X is the site's own value, green is *Ĝ*, and Y is
clamp((4 *Ĝ* + sum over the four diagonal neighbours of (Y - Ĝn) + 2) >> 2),
where Ĝn is the neighbour estimate at each.

**Output at the green site.** Green is the site's own value *G0*. The colour
of its row's other sites is clamp((2 *G0* + (X(0,-1) - Ĝ(0,-1)) +
(X(0,1) - Ĝ(0,1)) + 1) >> 1), where the green estimate at the pair's own X
site is *Ĝ* and at the other one the neighbour estimate. The colour of its
column's other sites is clamp((2 *G0* + (Y(-1,0) - Ĝn(-1,0)) +
(Y(1,0) - Ĝn(1,0)) + 1) >> 1).

Output
~~~~~~

Each output pair is two pixels of red, green and blue, 12 bits each.
``vid_data[35:0]`` is the even-column pixel and ``vid_data[71:36]`` the odd
one, each as red in bits 35:24, green in 23:12 and blue in 11:0 of its half.
``vid_sof`` marks the first pair of a frame, ``vid_sol`` the first pair of
each line, ``vid_eol`` the last pair of each line and ``vid_eof`` the last
pair of the frame. A pair moves when ``vid_valid`` and ``vid_ready`` are both
high at a rising edge of ``clk_core``. While ``vid_valid`` is high and
``vid_ready`` low, the data and markers hold. While ``vid_valid`` is low the
four markers are 0, and ``vid_data`` holds no meaning. ``vid_ready`` may change in any
cycle, and no pair is lost or repeated.

Pipeline control
----------------

``pipe_control`` makes the ``advance`` decision one cycle ahead from
registered state only: advance happens when the unpacker will hold a pair
(data, padding, flush or an empty drain pair) and the four-entry output skid
buffer has room for every pair already in flight. ``vid_ready`` acts in the
same cycle on the output registers and the skid buffer's read side, and
reaches the decision only through the skid buffer's registered occupancy.

The clock regions of ``clk_core`` are:

.. list-table::
   :header-rows: 1

   * - Region
     - Enabled by
   * - unpacker pixel path and gain stage
     - advance
   * - unpacker word registers
     - a FIFO word load
   * - gain tables and defect-list banks
     - advance or a table access
   * - defect stage with its line buffers
     - advance
   * - demosaic with its line buffers
     - advance
   * - output skid buffer
     - a write or a pair waiting to be read

Each region has its own copy of the enable register beside its clock gate, and
every enable register resets to 1. The FIFO read side, the pipeline control,
the crossings and the counters are on the ungated branch.

Throughput and blanking
-----------------------

The core moves two pixels per ``clk_core`` cycle, 2.0 Gpixel/s, whenever it is
neither starved by the FIFO nor stalled by the sink. The link delivers at
most 1.7 Gpixel/s. The throughput figure is the number of output pixels per
core cycle over a window in which ``vid_valid`` and ``vid_ready`` stay high and
the FIFO is never empty, and it must be at least 1.99.

At the end of a frame the core needs 2 x ``WIDTH`` + 64 cycles of
``clk_core`` to flush, while the FIFO can absorb about 800 ns of link data.
The vertical blanking, from the EOF of a frame's last FC frame to the first
video payload of the next frame, must therefore be at least
2 x ``WIDTH`` + 100 ns (8.3 us at 4,096 pixels), plus ``LINK_TIMEOUT`` cycles
of ``clk_rx`` if the last FC frame can be lost. When it is shorter, the FIFO
fills during the next frame's first lines, their payload is dropped up to each
following LINE_START and ``OVERFLOW`` is set. The unpacker pads those lines, so
the core keeps its place, only the frame that was hit suffers, and every
frame still comes out with ``HEIGHT`` lines of ``WIDTH`` pixels.

Tables and configuration
------------------------

``MODE``, ``GEOMETRY``, ``THRESHOLD`` and ``LINK_TIMEOUT`` can be written, and
the tables read or written, only while ``CONTROL.ENABLE`` is 0 and
``STATUS.IDLE`` is 1. ``IDLE`` is 1 when the core pipeline is idle and has seen
``ENABLE`` at 0, so it turns 0 as soon as the core could start a frame. Any
other access to them is answered with ``pslverr`` and changes nothing. Table
accesses take a few ``pclk`` cycles of wait states while the access crosses to
``clk_core`` and back. The table contents after power-up are unknown, so you
must load every gain entry of the active width before you set ``GAIN_EN``, and
the whole static list before you set ``STATIC_EN``.

Floorplan
---------

The outline follows from the starting utilization of 54%, counting standard
cells and macros over the core, at a width-to-height ratio of 1.25. The
synthesis of revision 1 gave 5,711.9 um2 of cells, 536.5 um2 more once
the flip-flops become scan flip-flops, and 42,610.0 um2 of macros:

.. math::

   A_{core} = (5711.9 + 536.5 + 42610.0) / 0.54 = 90{,}478\ \mu m^2

Snapped to the 0.054 um site and the 0.27 um row, the core is 336.312 um by
268.920 um (996 rows, 90,441 um2, 54.02%), and the die, with a 2.16 um margin
on every side, is 340.632 um by 273.240 um (93,074 um2). The outline was
fixed from this synthesis, and ``make outline-check`` checks that the current
netlist still gives the same outline settings.

The twelve 166.6 um tall ``fakeram7_2048x39`` macros stand in one row along
the north edge of the core, flush with its north-east corner, in data-flow
order from west to east: the two gain tables, the five defect line buffers
and the five demosaic line buffers. They form six facing pairs, ``R180`` with
its pins to the east beside ``MX`` with its pins to the west, with a 10 um pin
channel inside each pair. After the flip the clock, address and write-enable
pins lie at the south end of each channel, toward the logic, and the read data
at the north end. The row is 12 x 20.33 + 6 x 10 = 303.96 um wide, which
leaves a west column of 32.35 um, and the logic band below it is 102.3 um tall.

The west column holds the deframer and the FIFO beside the link pins, and the
APB logic beside its pins at the north-west. The four defect-list banks and
the two FIFO macros stand in the band beside their logic. Each macro has a
keep-out of 4 um to the sides and 2 um above and below, and no row narrower
than 14 um is left beside a macro, because such rows get no tap.

.. list-table:: Pins
   :header-rows: 1

   * - Interface
     - Side
     - Pins
   * - link and ``clk_rx``, ``rst_rx_n``
     - west
     - 147
   * - video
     - east, along the band
     - 78
   * - APB and ``pclk``, ``presetn``
     - north, above the west column
     - 95
   * - ``clk_core``, ``rst_core_n``
     - southwest corner
     - 2
   * - scan
     - south
     - 34

Signals route on M1 to M7, and pins sit on M4 and M5.

Power grid
----------

M1 and M2 carry the rails. Straps on M5 (0.12 um every 5.4 um) and M6
(0.288 um every 5.4 um) cover the core, and M5 straps at the same pitch cross
every macro to reach its M4 supply pins. M7 has a VDD and a VSS strap of
0.544 um in every 5.4 um, M8 has straps of 1.6 um every 10.8 um, and M9
(1.6 um every 50 um) carries the block's supply pins. Each rail is fed at
points 50 um apart on its M9 straps, which stand for the chip's bumps. The
static drop is judged at the slow corner with 2.5 mW for each 2048x39 macro,
1.0 mW for each 256x32 and 1.5 mW for each 128x64, and must stay within 3% on
each rail.

The block draws about 72 mW, 63 mW of it in the macros, so each rail carries
114 mA, and 3% of 0.63 V leaves 18.9 mV. M8 and M9 have 0.4 ohm a square, so a
1.6 um strap loses 0.25 ohm per um. A VDD feed point serves about 3.8 mA, and
the points on each strap leave 34 um at its north and south ends that are fed
from one side only. The grid is sized from the drop split by level. Each
terminal's drop is followed along the path of steepest rise to its feed point,
at the worst terminal and averaged over all of them.

.. list-table:: VDD drop by level (mV)
   :header-rows: 1

   * - Level
     - Worst, light M7 and M8
     - Average, light M7 and M8
     - Worst
     - Average
   * - M9 and V8
     - 33.7
     - 11.2
     - 9.4
     - 3.7
   * - M8 and V7
     - 3.5
     - 4.5
     - 0.2
     - 0.8
   * - M7 and V6
     - 1.8
     - 1.2
     - 0.2
     - 0.5
   * - M6 and V5
     - 8.2
     - 0.6
     - 1.8
     - 0.7
   * - M5, the stacks to the rails and the macro pins
     - 4.0
     - 2.4
     - 3.5
     - 0.6
   * - rails
     - 0.0
     - 1.6
     - 0.0
     - 0.4
   * - total
     - 51.3
     - 21.6
     - 15.1
     - 6.7

The light grid had M7 every 43.2 um and M8 every 21.6 um. Its worst terminal
is a FIFO macro near the south edge, whose current came down 25 um of M9 from
the last feed point and then ran up to 21 um sideways on M6. On average, M9
alone took half the drop, because each feed point handed its current to M8
only at crossings 21.6 um apart.

M7 every 5.4 um gives about three times the vertical conductance of M9 and
ends the sideways run on M6. M8 every 10.8 um puts an M8 crossing within
5.4 um of every feed point. Every via level carries the rail's 114 mA, and up
to 212 mA between M7 and M8, where some current passes back and forth. No via
array carries more than 1.2 mA and no M9 segment more than 8 mA. The macros
draw 88% of the current, so the rails and their via stacks carry only about
17 mA and lose under 1 mV. What remains at the worst terminal is mostly M9 at
the south end and about 3 mV in the macro's M4 pins, which the M5 straps over
the macro reach every 5.4 um.

The M7 straps take 19% of the M7 routing resources, and signals used 0.06% of
M7 before, so global routing stays free of overflow. M8 and M9 carry no
signals. The M9 straps keep their places, and with them the feed points.

Clock tree
----------

The ``clk_core`` insertion delay must be at most 350 ps from the corner pin to
every flip-flop and SRAM clock pin, with at most 80 ps of skew, at the slow
corner. The farthest sinks lie about 450 um from the pin, at the east end of
the band and at the macros' clock pins.

Both figures are measured on the routed and extracted layout in mode
``func`` at SS, at every flip-flop clock pin and every SRAM clock pin of
``clk_core``, as the latest rising arrival from the ``clk_core`` pin with the
constraints' late derate of 5%. The insertion delay is the largest of these
arrivals and the skew is their spread. ``make clock-report`` reports them by
region at SS and FF. The late arrival is the one that the chip's tree must
balance against and the one that sets setup into the block, and taking the
spread of the same arrivals keeps the skew on that scale. The sign-off
command's own skew figure is different: it is the spread of the midpoints of
early and late arrival over every clock of a mode, so in ``shift``, where
``scan_clk`` drives all three trees, it spans the ``pclk``, ``clk_rx`` and
``clk_core`` registers together.

The trunk runs east along the band on M6, at single width with double
spacing because M6 allows no double width, with a ``BUFx12f`` about every
100 um. It is balanced, so every regional clock gate and the ungated branch
see the clock at the arrival of the farthest tap, with delay added at the
nearer taps. The tree below each gate is built by CTS. The router keeps the
clock on M5 to M7 only for the nets above the leaves, and a leaf net runs on
M2 and M3, so a leaf buffer whose registers lie more than 40 um away is moved
to the centre of their bounding box after the tree is built. Without the move
the far clock pins of such a net exceed the 60 ps clock pin slew limit at TT.
The SRAM clock pins are
taken off the net before CTS, because the tree builder would otherwise put
them on a macro tree of their own, and each is hung on its region's tree
afterwards through its own buffer.

.. list-table:: Insertion budget at the slow corner
   :header-rows: 1

   * - Part
     - Budget
   * - port and root buffer
     - 30 ps
   * - trunk to the farthest tap, about 340 um
     - 157 ps
   * - regional clock gate
     - 30 ps
   * - leaf tree
     - 80 ps
   * - total
     - 297 ps
   * - with the 5% late derate, against 350 ps
     - 312 ps

At least 85% of the ``clk_core`` flip-flops sit behind regional gates. An
enable path, launched from a register beside its gate and captured at the
gate, loses the gate and subtree latency (about 110 ps), the gate's setup
(about 50 ps) and 30 ps of uncertainty, which leaves about 800 ps.
``clk_rx`` and ``pclk`` have small trees in their own regions. Their roots are
delayed to the mean ``clk_core`` arrival, because in shift mode one scan clock
drives all three trees and the scan ports are timed against its mean arrival.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - line-buffer read, macro to window register
     - 240 ps clock to output (derated), about 100 ps of wire for 170 um up
       the macro and 60 um across, 45 ps for the 5:1 select, 25 ps setup,
       30 ps uncertainty
   * - video output
     - 500 ps outside and 30 ps uncertainty, so about 470 ps inside from a
       register within 20 um of the edge
   * - ``vid_ready``
     - 450 ps outside, about 520 ps to the port registers and the skid
       buffer's read side, all within 20 um of the edge
   * - regional enable
     - one period less 110 ps of gate and subtree latency, 50 ps of gate setup
       and 30 ps of uncertainty
   * - link inputs
     - 2.5 ns outside, about 3.6 ns to the first registers behind the west
       edge
   * - APB
     - 5.5 ns outside in each direction

Long arithmetic (the gain multiply, the median network, the gradient sums) is
pipelined until the placed slack at the slow corner, with scan, gates, derates
and uncertainty in, is within 50 ps of the period.

Speed grade at 1.1 GHz
----------------------

The block also comes as a 1.1 GHz grade for the same slot. It is revision 3
with ``clk_core`` at 0.909 ns, in the same outline, pin plan and pin order,
with the same macros. It has the registers of the 1.0 GHz block and the
``IDLE`` interrupt below. Only the figures below differ from the 1.0 GHz
block. The link and APB clocks, their budgets, the shift
mode and every other target are unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz
     - 1.1 GHz
   * - ``clk_core`` period
     - 1.000 ns
     - 0.909 ns
   * - ``clk_core`` setup uncertainty (3%)
     - 30 ps
     - 27.3 ps
   * - ``vid_ready`` input budget (45% of the period, from the mean arrival)
     - 450 ps
     - 409.05 ps
   * - ``vid_*`` output budget (50% of the period, from the mean arrival)
     - 500 ps
     - 454.5 ps
   * - Pixel rate at 1.99 pixels per core cycle
     - 1.99 Gpixel/s
     - 2.19 Gpixel/s
   * - Macro power at ``workload``
     - as given per macro
     - 1.1 times as much

The throughput target stays 1.99 pixels per core cycle. At 0.909 ns the core
has more spare rate against the link (at most 1.7 Gpixel/s), so the FIFO
fills less and the unpacker waits more often. The chip must deliver
``clk_core`` at 1.1 GHz and time the video interface to the budgets above.
The grade's constraints are ``constraints/func_1100.sdc``.

Revision 3: the IDLE interrupt
------------------------------

Revision 3 is the 1.1 GHz grade. It adds one interrupt so that software can
wait for the video path to stop instead of polling ``STATUS.IDLE`` before it
writes the locked registers. Everything else is revision 2, the 1.0 GHz
block. Revision 1, the sources without the spacing check, is not delivered.
The revisions are:

.. list-table::
   :header-rows: 1

   * - Configuration
     - ``ID`` bits [15:8]
   * - 1.0 GHz block
     - 2
   * - 1.1 GHz grade
     - 3

``IRQ_STATUS`` bit 10, ``IDLE``, is set when ``STATUS.IDLE`` goes from 0 to 1
as the ``pclk`` domain sees it: in a ``pclk`` cycle in which a read of
``STATUS`` would return ``IDLE`` at 1 after a cycle in which it would have
returned 0, the bit is set at the next rising edge of ``pclk``, so a read of
``IRQ_STATUS`` returns it from the cycle after the first one in which
``STATUS.IDLE`` reads 1. A write of 1 to bit 10 clears it, and when the rise
and a clearing write meet in one cycle the bit stays set, as for every other
bit. ``IRQ_ENABLE`` bit 10 passes it to ``irq``, which is registered as for
every other bit. ``STATUS.IDLE`` is 0 while ``CONTROL.ENABLE`` is 1, so the bit
is never set while the path runs: clearing ``ENABLE`` in mid-frame sets it
once the frame has completed (or been padded) and the core has seen the 0.

The resets act on the bit as follows.

.. list-table::
   :header-rows: 1

   * - Reset
     - ``IRQ_STATUS.IDLE`` and ``IRQ_ENABLE.IDLE``
   * - ``presetn``
     - Both return to 0, and so does the ``pclk`` register that holds the
       previous value of ``STATUS.IDLE``. ``STATUS.IDLE`` reads 0 during the
       reset and rises a few ``pclk`` cycles after it ends once the core is
       idle, since the reset leaves ``CONTROL.ENABLE`` at 0. That rise sets
       the bit: after an APB reset the bit reads 0 in the first cycle and is
       set once the path has stopped, which is when the locked registers can
       be written.
   * - ``rst_core_n``
     - The bits keep their values. The core's idle report is 0 from the
       first edge in reset until two ``clk_core`` edges after the release,
       and ``STATUS.IDLE`` follows it through a ``pclk`` synchronizer. With
       ``CONTROL.ENABLE`` at 0, a core reset that keeps the report at 0 for
       two ``pclk`` periods (20 ns) or more makes ``STATUS.IDLE`` fall and
       rise again, and the rise sets the bit. A shorter one may pass unseen
       in ``pclk`` and then leaves the bit as it was. With ``ENABLE`` at 1,
       ``IDLE`` stays 0 and the bit is not set.
   * - ``rst_rx_n``
     - None. ``STATUS.IDLE`` does not depend on the receive side, so the
       bit changes only if the path stops for another reason (``ENABLE`` at
       0 and the frame in progress padded and flushed).
   * - All three together
     - As ``presetn``: both bits are 0 during the resets and in the first
       ``pclk`` cycle after the APB reset ends, and the rise of
       ``STATUS.IDLE`` once the core is idle and the APB reset has ended
       sets ``IRQ_STATUS.IDLE``.

The events of *Resets* that may be lost or set after an APB reset do not
apply: the bit's event is made in the ``pclk`` domain from ``STATUS.IDLE``
itself, so it crosses no clock domain of its own. ``STATUS.IDLE``, the locked
registers and every other bit behave as in revision 2.

The three registers of the bit are on the ``pclk`` scan chains like every
other register. After scan shift or capture, ``IRQ_STATUS.IDLE``,
``IRQ_ENABLE.IDLE`` and the previous value hold whatever the test left in
them, so an APB reset must follow scan testing before the bit is used, as it
must for every other register.

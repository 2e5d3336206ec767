Muntin-DNR interface
====================

The ``dnr`` block takes one stream of 10-bit words on its west edge and
gives one stream in the same format on its east edge. The stream carries
pixels of one stripe in raster order and, in band, configuration packets.
There is no back-pressure in either direction. Every behaviour on this page
is also coded in the reference model (``model/dnr_model.py``, class
``Stream``), which the testbench files in ``tests/cases`` come from.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Edge
     - Direction
     - Width
     - Meaning
   * - ``core_clk``
     - north
     - in
     - 1
     - the only functional clock, 1.125 GHz
   * - ``rst_n``
     - north
     - in
     - 1
     - reset, active low, sampled by ``core_clk``
   * - ``scan_en``
     - north
     - in
     - 1
     - scan shift enable, held 0 in function
   * - ``scan_in``
     - north
     - in
     - 16
     - one serial input a scan chain
   * - ``scan_out``
     - north
     - out
     - 16
     - one serial output a scan chain
   * - ``in_valid``
     - west
     - in
     - 1
     - a word is present in this cycle
   * - ``in_ctrl``
     - west
     - in
     - 1
     - the word belongs to a configuration packet
   * - ``in_data``
     - west
     - in
     - 10
     - pixel or packet word
   * - ``out_valid``
     - east
     - out
     - 1
     - a word is present in this cycle
   * - ``out_ctrl``
     - east
     - out
     - 1
     - the word is a forwarded packet word
   * - ``out_data``
     - east
     - out
     - 10
     - denoised pixel or packet word
   * - ``out_err``
     - east
     - out
     - 1
     - one-cycle pulse: a word was dropped or refused

All inputs are sampled on the rising edge of ``core_clk`` and all outputs
change just after it. In this page "a word at edge n" means the input
values sampled at rising edge n, and "an output at edge n" means the output
values that the downstream stage samples at edge n. ``out_ctrl`` and
``out_data`` are meaningful only while ``out_valid`` is 1.

Words
-----

.. list-table::
   :header-rows: 1

   * - ``in_ctrl``
     - ``in_data[9]``
     - Word
     - Contents
   * - 0
     - any
     - pixel
     - ``in_data[9:0]``, unsigned
   * - 1
     - 1
     - packet header
     - type in ``in_data[2:0]``, ``in_data[8:3]`` ignored
   * - 1
     - 0
     - packet payload
     - 9 bits in ``in_data[8:0]``

A header can always be told from payload, so the parser finds the next
packet even after a reset or a lost word.

.. list-table:: Packets
   :header-rows: 1

   * - Type
     - Name
     - Payload words
     - Payload
   * - 1
     - ``FRAME``
     - 4
     - width W, height bits 8:0, height bits 11:9 in ``[2:0]``, threshold
       multiplier lambda in ``[7:0]`` (eighths)
   * - 2
     - ``NOISE``
     - 128
     - noise variance table, entry i as word 2i (bits 8:0) and word 2i+1
       (bits 13:9 in ``[4:0]``)
   * - 3
     - ``GAIN``
     - 64
     - Wiener gain table, entry i in word i ``[7:0]``
   * - other
     - unknown
     - none
     - forwarded and reported

Unused payload bits are ignored. A packet may be cut short by any other
header or by a pixel; table entries written before that keep their new
values.

Frames
------

A frame is one stripe of W columns (even, 32 to 256) and H lines (16 to
4095). Its ``FRAME`` packet comes first, then any table packets, then the W
times H pixels in raster order. The block checks W and H at the fourth
payload word. If they are legal the frame opens, and otherwise the packet is
refused and no frame is open.

Tables are loaded only while a frame is open and before its first pixel. They
keep their values from frame to frame and are cleared only by reset (every
entry 0, lambda 0).

Pixel slots
~~~~~~~~~~~

Each pixel of an open frame gets a slot, the cycle in which the block takes
it. Slots are at least I = 16 cycles apart. A pixel that arrives 16 cycles or
more after the previous slot, with the skid register empty, takes its slot
in the cycle it arrives. Otherwise it waits in a one-word skid register, and
the skid register releases it at the first cycle at or after the previous
slot plus 16 in which no packet word arrives. A pixel that arrives less than
16 cycles after the previous pixel's arrival is early and is reported on
``out_err``. The previous pixel is the last one that arrived since the frame
opened, whether it was taken, waited or was dropped. A pixel that arrives
while the skid register is full is dropped and reported. The first pixel of
a frame has no previous slot.

After the frame's last slot the block makes 15 W flush slots, one every 16
cycles, without input. Slot k of the frame, counting flush slots, stands for
column k mod W of line k div W.

Output timing
~~~~~~~~~~~~~

The block's delay D is 15 cycles. A packet word forwarded from edge n is an
output at edge n + 15, unchanged. The slot of column x in line y + 15, at
edge n, emits the denoised pixel (x, y) at edge n + 15 with ``out_ctrl`` 0.
Slots in lines 0 to 14 emit nothing. So with pixels at the rated interval
every output pixel leaves the block exactly 15 lines after the input pixel
at the same place, plus D:

   latency = 15 W I + D cycles

and a frame's last output follows its last pixel by 15 W I + D cycles. The
upstream stage must leave at least 15 W I + 1 cycles after a frame's last
pixel before the next ``FRAME`` header, so that the flush ends first.

Denoised values are defined in the specification, section Arithmetic. For
columns 14 to W - 15 of a stripe that starts at an even column of the
image, they equal the result of processing the whole image without stripes.

Errors
~~~~~~

``out_err`` is a one-cycle pulse at edge n + 15 for an event caused by the
word at edge n. It does not depend on ``out_valid``: a forwarded word can
carry ``out_err`` in its own cycle.

.. list-table::
   :header-rows: 1

   * - Word at edge n
     - Condition
     - Forwarded
     - ``out_err``
   * - ``FRAME`` header
     - a frame has taken pixels (it is active or flushing)
     - yes
     - yes: that frame is closed, the rest of its output is not emitted
   * - ``FRAME`` header
     - otherwise
     - yes
     - no
   * - fourth ``FRAME`` payload word
     - W odd, below 32 or above 256, or H below 16
     - yes
     - yes: no frame is open
   * - ``NOISE`` or ``GAIN`` header
     - no frame is open, or it has taken a pixel
     - yes
     - yes; the packet's payload is forwarded without effect and without
       further report
   * - header of unknown type
     - any
     - yes
     - yes
   * - payload word
     - no packet is being received (after reset, after a pixel, after an
       unknown header, or past the packet's length)
     - yes
     - yes
   * - any word but a ``FRAME`` header
     - the frame is flushing
     - no (dropped); a dropped payload word does not count toward its
       packet, and a dropped header ends the packet
     - yes
   * - pixel
     - no frame is open
     - no (dropped)
     - yes
   * - pixel
     - early (less than 16 cycles after the previous pixel's arrival; the
       previous pixel is the last one that arrived since the frame opened,
       whether it was taken, waited or was dropped)
     - waits in the skid register
     - yes
   * - pixel
     - the skid register is full
     - no (dropped)
     - yes

Requests that meet
~~~~~~~~~~~~~~~~~~

The stream has one word a cycle, so the cases where two requests meet are
internal slots against arriving words. Each has a fixed outcome.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - the skid register is due in a cycle with an arriving packet word
     - the packet word is forwarded, the skid register waits for the next
       cycle without a packet word
   * - the skid register is due in a cycle with an arriving pixel
     - the skid register takes the slot, and the arriving pixel enters the
       skid register; it is reported only if it is early
   * - a pixel in the cycle in which the skid register releases the frame's
       last pixel
     - the frame is flushing from that slot: the pixel is dropped and
       reported
   * - a flush slot in a cycle with an arriving ``FRAME`` header
     - the header ends the flush (reported as an abort) and the slot is not
       taken
   * - a flush slot in a cycle with any other word
     - the slot is taken, the word is dropped and reported
   * - a ``FRAME`` header while earlier slots' pixels are still on their
       way to the output
     - every slot taken before the header emits its pixel
   * - a ``FRAME`` header in the same cycle as a frame's last flush slot
     - the header ends the flush, so the last output line lacks its last
       pixel; the upstream stage avoids this by the gap above

Reset
-----

The block has one reset, ``rst_n``, sampled by ``core_clk``, which must run
during reset. Let edge a be the first rising edge that samples ``rst_n`` low.
The block runs normally through edge a + 1 and is in reset from edge a + 2.
Its outputs are 0 from edge a + 3 on, so words that would have left at edge
a + 3 or later are lost. Let edge b be the first rising edge that samples
``rst_n`` high again. The block is in reset through edge b + 1 and ignores
words at those edges. The word at edge b + 2 is the first that it takes.
Outputs stay 0 until words taken after reset reach them. ``rst_n`` must be
low for at least two rising edges.

Reset clears every frame register and both tables, and closes any frame. A
payload word taken at edge b + 2 or later before any header is payload
without a header. A packet whose header falls at edge b + 1 or earlier is
therefore lost, and its payload is forwarded and reported word by word.

``scan_en`` must be 0 in function. While it is 1, the block's registers form
16 scan chains from ``scan_in`` to ``scan_out`` (see the specification,
section Scan), and the outputs follow the chains' contents.

Whydah-XCQ engine interface
===========================

The engine is one hard macro, ``xcq_engine``, with two stream ports on the
compute clock and an AHB-Lite slave on the fabric clock. The host loads a
density block and its shell descriptors, sends batches of 16 grid points, and
closes the block with an end marker. The engine returns one energy word for
every batch and, after the end marker, the half-potential block V'. The full
potential is V = V' + V'ᵀ, which the receiver forms once it has summed a block
over all its batches.

This page gives everything that can be seen at the pins. The arithmetic and
the order of every sum are in the specification (sections "Arithmetic" and
"Work per point").

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - compute clock, 1.0 GHz (850 MHz in releases 1.0 and 1.1)
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - compute-domain reset, active low
   * - ``in_valid``
     - in
     - 1
     - ``clk``
     - input beat valid
   * - ``in_data``
     - in
     - 256
     - ``clk``
     - input beat
   * - ``in_ready``
     - out
     - 1
     - ``clk``
     - engine accepts the beat
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - output beat valid
   * - ``out_data``
     - out
     - 256
     - ``clk``
     - output beat
   * - ``out_ready``
     - in
     - 1
     - ``clk``
     - receiver accepts the beat
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, 400 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - AHB reset, active low, released synchronously to ``hclk``
   * - ``hsel``, ``haddr[15:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hrdata[31:0]``, ``hresp``
     - out
     -
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``scan_en``
     - in
     - 1
     - both, in shift mode
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in[15:0]``
     - in
     - 16
     - both, in shift mode
     - scan chain inputs
   * - ``scan_out[15:0]``
     - out
     - 16
     - both, in shift mode
     - scan chain outputs, held at 0 while ``scan_en`` is 0

A beat moves on a stream when valid and ready are both 1 at a rising edge of
``clk``. Valid never waits for ready. ``in_valid`` may fall before its beat
has moved. ``out_valid``, once 1, stays 1 with its beat until the beat moves,
except in a compute reset. ``in_ready`` comes straight from a register, and
``out_ready`` feeds only a register. A header that the engine holds (section
"Where requests meet") has already moved and waits inside the engine, which
can take one more beat before ``in_ready`` falls.

A beat is eight binary32 words. Word k is ``data[32k+31:32k]``.

Input packets
-------------

Every packet starts with a header beat. Header word 0 holds the packet type in
bits 3:0 and, for shell packets, the shell count in bits 13:8. Every other
header bit is ignored.

.. list-table::
   :header-rows: 1

   * - Type
     - Packet
     - Beats after the header
   * - 1
     - density block
     - 128
   * - 2
     - shell table
     - 2 per shell
   * - 3
     - point batch
     - 8
   * - 4
     - end of block
     - 0

A header of any other type is dropped on its own, and the next beat is read as
a header.

**Density block.** The block is always 32 x 32, sent in column-major order.
Word k of beat j holds element 8j + k, and element 32ν + μ is Dμν. Elements with
μ or ν at or above the block's function count are never read, and may hold
anything.

**Shell table.** The header's count S (0 to 32, larger counts read as 32) is
followed by S shells of two beats each, in function order. The first shell
starts at function 0, and each shell starts where the previous one ended.

.. list-table::
   :header-rows: 1

   * - Beat
     - Word 0
     - Word 1
     - Word 2
     - Word 3
     - Word 4
     - Word 5
     - Word 6
     - Word 7
   * - A
     - centre x
     - centre y
     - centre z
     - shape
     - β0
     - c0
     - β1
     - c1
   * - B
     - β2
     - c2
     - β3
     - c3
     - β4
     - c4
     - β5
     - c5

The shape word holds the angular momentum in bits 1:0 (0 for s, 1 for p, 2 for
d, and 3 is read as 0) and the primitive count in bits 4:2 (0 to 6, and 7 is
read as 6). Other bits are ignored, as are the primitives beyond the count.
An s shell has one function, a p shell three (x, y, z) and a d shell six (xx,
xy, xz, yy, yz, zz), in that order. Functions past the 32nd are dropped, so the
block's function count N is the smaller of 32 and the shells' total.

Each primitive is given by its base-2 exponent β = α / ln 2 and its
contraction coefficient c, which carries the normalization. The radial factor
of a shell is R(r) = Σ c e^(-α r²) = Σ c 2^(-β r²).

**Point batch.** Eight beats carry 16 points. Word 4h + m of beat j holds
component m (x, y, z, w) of point 2j + h. The weight w already contains the
Becke partition weight. A short batch is padded by the host with points of
weight 0.

**End of block.** The header alone. It closes the block that the points before
it belong to, and starts the readout of V'.

Points are computed with the density block and shell table most recently
loaded before them. A block normally arrives as density, shells, batches and
end marker, but the engine never reorders packets, so a batch sent before a new
density block uses the old one.

Output packets
--------------

.. list-table::
   :header-rows: 1

   * - Packet
     - Header word 0
     - Header word 1
     - Header word 2
     - Header word 3
     - Beats after the header
   * - batch energy
     - 1
     - batch number
     - E, the batch energy
     - clamp flags in bits 1:0
     - 0
   * - potential block
     - 2
     - block number
     - 0
     - 0
     - 128

Unused header words are 0. The batch number counts point batches since the
compute domain left reset, and the block number counts end-of-block packets
since then, both modulo 2^16 in bits 15:0. The first batch and the first
block after a reset are numbered 0.

**Clamp flags.** Bits 1:0 of header word 3 of a batch energy packet (beat bits
97:96) tell the host which batches to run again with wider bands. They only
count points with ρ ≥ θ and a weight that is not zero after flushing.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Bit
     - Set when a counted point of the batch has
   * - 96
     - ρ, sign cleared, greater than the end of the last density band, or not finite
   * - 97
     - t greater than the end of the last gradient band, or not finite, with the exponent field of ρ at least the density base B as the kernel reads it (254 and 255 as 253), where density band 1 starts

A value exactly at a band's end does not set a flag. The specification
("Work per point", step 5, "Clamp flags") defines the band ends, with
examples. The other bits of word 3 are 0. The flags belong to the batch whose
energy word carries them. Release 1.0 had no flags and sends header word 3 as
0, and ``CAPABILITY`` bit 8 tells it from later releases.

The batch energy is E = Σ w ρ ε over the batch's 16 points. Beat j of a
potential block carries V' elements 8j to 8j + 7, element 32μ + ν being V'μν,
with zeros for the elements that no point of the block updated. The receiver
forms the potential as V = V' + V'ᵀ.

An energy word leaves as soon as the kernel has finished the batch's last
point. A potential block leaves once every update of its points has been
written, as one unbroken run of 129 beats. The order between energy words and
potential blocks is not fixed and depends on the traffic. Energy words keep
their batch order and potential blocks their block order.

Register map
------------

Every register is 32 bits wide and read and written as one word (``hsize`` of
2). Any other size, an address outside the map, or a write to a read-only
register ends with an ERROR response, and has no effect.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Domain
     - Contents
   * - 0x0000
     - ``CAPABILITY``
     - RO
     - ``LANES`` | 0x100
     - ``hclk``
     - bits 3:0 hold the number of contraction lanes; bit 8 is 1 when energy packets carry the clamp flags
   * - 0x0004
     - ``THRESHOLD``
     - RW
     - 0x28000000
     - ``clk``
     - density threshold θ, binary32 (2^-47 at reset)
   * - 0x0008
     - ``STATUS``
     - RO
     - 0
     - ``clk``
     - engine state (fields below)
   * - 0x000C
     - ``KERNEL_DENSITY_BANDS``
     - RW
     - 0x001F026B
     - ``clk``
     - density bands of the kernel table (fields below)
   * - 0x0010
     - ``KERNEL_GRADIENT_BANDS``
     - RW
     - 0x0025017D
     - ``clk``
     - reduced-gradient bands of the kernel table (fields below)
   * - 0x1000 to 0x1FFC
     - ``KERNEL_TABLE``
     - RW
     - none
     - ``clk``
     - word w of row r at 0x1000 + 16r + 4w (coefficient cw of the row's cubic)

Release 1.0 reads ``LANES`` alone in ``CAPABILITY``, with bit 8 at 0.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - ``STATUS`` bits
     - Meaning
   * - 0
     - points in flight
   * - 1
     - potential readout pending, from when the engine takes up an end marker, which can wait behind a held header, until the readout has read the whole store (the block's last beats can still wait at the output)
   * - 15:2
     - read as 0
   * - 31:16
     - points accepted since reset, modulo 2^16

The two band registers have the same fields. Bits that the table does not list
are ignored on a write and read as 0.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - ``KERNEL_DENSITY_BANDS`` reset
     - ``KERNEL_GRADIENT_BANDS`` reset
     - Meaning
   * - 7:0
     - base B
     - 107 (2^-20)
     - 125 (2^-2)
     - biased exponent where band 1 starts; 254 and 255 act as 253
   * - 9:8
     - shift S
     - 2 (octave)
     - 1 (half octave)
     - band width of 2^S quarter octaves; 3 acts as 2
   * - 22:16
     - count N
     - 31
     - 37
     - number of bands including band 0; 0 acts as 1, and a count above 32 (density) or 48 (gradient) acts as that number

A read returns the word as written, fields outside their range included. The
specification ("Work per point", step 5) gives how the kernel selects a band
and a row from these fields.

A point is in flight from the cycle its batch is accepted until the kernel has
finished it. A batch is accepted in the cycle its last beat moves. The kernel
table can only be read or written while no point is in flight. An access to it
at any other time ends with an ERROR response and has no effect. A table write
reads the 128-bit row, replaces one word, and writes the row back. The same
holds for writes to ``THRESHOLD``, ``KERNEL_DENSITY_BANDS`` and
``KERNEL_GRADIENT_BANDS``: while a point is in flight a write ends with an
ERROR response and the register keeps its value, so that every point of a batch
is computed with one threshold and one set of bands. These three registers can
be read at any time.

**Kernel table.** Each function f (0 ε, 1 vρ, 2 vσ) owns rows 80f to 80f + 79.
Rows 80f to 80f + 47 are its gradient rows, one for each band of the reduced
gradient, and rows 80f + 48 to 80f + 79 its density rows, one for each density
band. Rows 240 to 255 are never read by the kernel, but can be written and
read back. A row that the bands do not reach is never read.

The ``hclk`` half answers ``CAPABILITY`` without wait states. Every other
register sits in the compute domain and is reached through a one-transfer
handshake, so the access has wait states (about 8 ``hclk`` cycles). An ERROR
response takes the two cycles that AHB-Lite prescribes.

Resets
------

Each clock domain has its own reset.

``hresetn`` is the synchronous reset of the ``hclk`` domain. The bus releases it
after an ``hclk`` edge, and a master may start a transfer in the first cycle
after the release, which the slave takes. While ``hresetn`` is low,
``hreadyout`` is 1 and ``hresp`` is OKAY. ``hresetn`` also clears the compute half
of the register bridge through a synchronizer. A kernel-table write that the
compute half has already started is finished, and its response is dropped.
``hresetn`` touches nothing else in the compute domain: streams, stores, the
threshold and the band registers carry on.

``rst_n`` resets the compute domain. It is asynchronous and passes a two-flop
synchronizer. The synchronized reset is then stretched to at least 8 ``clk``
cycles, and this registered reset is what the compute domain and the ``hclk``
half see. A pulse shorter than one ``clk`` period may be missed altogether.
The compute domain enters reset at the fourth rising ``clk`` edge that sees
``rst_n`` low (two synchronizer stages, the stretch register, then the
registers' own synchronous reset). Until then it runs on, except that
``in_ready`` and ``out_valid`` fall at the third edge, so that no beat moves at
the fourth. Both stay 0 while the domain is in reset. No beat is accepted or
offered, and a beat that was offered and not taken is lost. At power-up,
``in_ready`` and ``out_valid`` have no defined value before the third edge, and
the other registers of the domain none before the fourth, so a source must
offer no beat and a sink take none before the third edge. Since the raw reset
may reach nothing but its synchronizer, no output can be forced to 0 any
earlier.

After the reset ends, the compute domain is idle, with the threshold and the
band registers at their reset values, batch and block numbers at 0, and no
points, shells, density block or clamp flags held. A batch sent before the next
density block gives undefined values, and still returns its energy word. The
engine then writes zeros into the whole potential store (128 cycles), because
the memories keep their contents through a reset. Input beats are taken from
the first cycle after the reset ends. The first block's potential updates wait
for the clearing to finish.

The ``hclk`` half sees the compute-domain reset through its own synchronizer.
From the cycle it sees it until two ``hclk`` cycles after the stretched reset has
ended, every access that needs the compute domain ends with an immediate ERROR
response. A transfer that was waiting on the compute half when that reset
arrived also ends with ERROR. ``CAPABILITY`` is answered throughout.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two updates of one potential element
     - Applied in point order. The sequencer issues them at least 8 cycles apart, and the scatter unit forwards or waits if they come closer.
   * - Two lanes' updates for one potential bank in one cycle
     - Both are queued and written in lane order. The lanes stall while a bank queue lacks room.
   * - AHB access to the kernel table while points are in flight
     - ERROR response, table unchanged.
   * - AHB write to ``THRESHOLD`` or a band register while points are in flight
     - ERROR response, register unchanged. A read is answered.
   * - AHB access to a compute-domain register while that domain is in reset
     - ERROR response at once.
   * - ``rst_n`` while an AHB transfer waits on the compute domain
     - The transfer ends with ERROR. A table write ended this way may or may not have been made.
   * - ``hresetn`` during a compute-domain access
     - The access is abandoned on the bus side. A started table write completes.
   * - New density block while points of the running block still need Dφ
     - The density header is held (``in_ready`` 0) until Dφ has ended for every point accepted before it.
   * - New shell table while points still need the old shells
     - The shell header is held until the Cartesian unit has written the last basis row of every point accepted before it.
   * - New point batch while both batch buffers are in use
     - The batch header is held until the kernel has finished every point of the batch two before it.
   * - End marker while 65,535 end markers with no batch between them wait for their readout
     - The end-of-block header is held until the readout of one of them has started.
   * - New block's updates while the previous block's readout has not ended
     - The new block's potential updates wait until the readout has cleared the store. Input beats are still taken as the holds above allow.
   * - ``out_ready`` held low
     - The engine keeps computing until its queues are full, then stops taking input. Nothing is dropped.
   * - Energy word ready during a potential readout
     - It waits until the readout's last beat has left.
   * - Energy word waiting at the output while the next batch's points run
     - It keeps its own batch's clamp flags. The next batch's flags start from none.
   * - ``rst_n`` in the middle of a batch
     - The batch is lost with its clamp flags, and the first batch after the reset starts from none. ``hresetn`` leaves the flags alone.

Brazos-SWM interface
====================

Brazos-SWM switches 64 sub-channel slots between 8 input and 8 output sample
streams. This document specifies what is seen at the ports and registers. It is
the reference for the testbench and the reference model, so every rule that
verification needs is given here with its cycle. The internal pipeline that
produces this behaviour is described in the plan.

In this document W is the coefficient width ``COEF_WIDTH`` (7, 8 or 9). Edges
are rising edges of the clock named, and "edge N" counts them from a stated
origin.

Clocks
------

The block comes in two speed grades with the same ports, registers, cycle
timing and latency. Only the ``clk_core`` period of the functional mode
differs.

.. list-table::
   :header-rows: 1
   :widths: 18 16 22 22 22

   * - clock
     - mode
     - releases 1.0 and 1.1 (level ``brazos_swm``)
     - release 2.0 (level ``brazos_swm_1g2``)
     - note
   * - ``clk_core``
     - functional
     - 889 ps (1.125 GHz)
     - 833 ps (1.2 GHz)
     - also the bound on every crossing between the clocks and on the reset inputs
   * - ``clk_core``
     - scan shift
     - 5 ns (200 MHz)
     - 5 ns (200 MHz)
     - ``scan_mode`` and ``scan_en`` high
   * - ``pclk``
     - both
     - 10 ns (100 MHz)
     - 10 ns (100 MHz)
     - asynchronous to ``clk_core``; clocked from ``clk_core`` in test mode

The port budgets are absolute in both grades: input delay 356 ps, output
delay 400 ps, APB 5.5 ns.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - port
     - dir
     - width
     - description
   * - ``clk_core``
     - in
     - 1
     - sample clock, 1.125 GHz (889 ps) in releases 1.0 and 1.1, 1.2 GHz (833 ps) in release 2.0 (see Clocks)
   * - ``rst_core_n``
     - in
     - 1
     - core reset, active low, asynchronous
   * - ``in_valid``
     - in
     - 8
     - bit k is the valid of input port k
   * - ``in_sof``
     - in
     - 8
     - bit k is the frame start of input port k
   * - ``in_data``
     - in
     - 192
     - port k is ``in_data[24k+23:24k]``, I in the upper 12 bits, Q in the lower 12, two's complement
   * - ``out_valid``
     - out
     - 8
     - bit k is the valid of output port k
   * - ``out_sof``
     - out
     - 8
     - bit k is the frame start of output port k
   * - ``out_data``
     - out
     - 192
     - packed as ``in_data``
   * - ``pclk``
     - in
     - 1
     - APB clock, 100 MHz, asynchronous to ``clk_core``
   * - ``presetn``
     - in
     - 1
     - APB reset, active low, asynchronous
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - byte address, bits 1:0 are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - read data, valid while ``apb_pready`` is high in a read
   * - ``apb_pready``
     - out
     - 1
     - transfer complete
   * - ``apb_pslverr``
     - out
     - 1
     - transfer error, valid while ``apb_pready`` is high
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, low in functional operation
   * - ``scan_mode``
     - in
     - 1
     - test mode, low in functional operation
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs, low while ``scan_mode`` is low (and in the RTL, where
       the chains are not stitched yet)

Every output but ``scan_out`` is driven from a flip-flop. ``apb_prdata`` and ``apb_pslverr`` are
0 whenever ``apb_pready`` is low. ``scan_en`` and ``scan_mode`` must be low in
functional operation.

Sample streams
--------------

Normal operation
~~~~~~~~~~~~~~~~

The streams are continuous. A frame is 64 slots, one sample per slot and port,
and frames follow each other without a gap. Every input port carries valid in
every slot and frame start in slot 0, and all 8 ports are aligned.

After a core reset the block is unlocked. It takes its frame phase from the
first edge at which it samples ``in_valid[0]`` and ``in_sof[0]`` both high. That
edge is T for the first frame, and a free-running slot counter then gives slot
``(N - T) mod 64`` to edge N. Frame n starts at edge ``T_n = T + 64 n``.

For each output port j and output slot u, the map of the frame gives an
internal slot, a source input port and an input slot. The sample that leaves
output j in slot u of frame n is the sample that input port ``xsel`` carried in
slot ``in_addr[xsel]`` of frame n, where, with ``t = out_addr[j]`` read from the
map word of output slot u, ``xsel = xbar_sel[j]`` and ``in_addr[...]`` are read
from the map word of internal slot t. In other words the map word of slot t
names, for each input port, which of its slots is read at internal slot t, and
for each output port which input it takes at internal slot t. The same map word
also names, for output port j and output slot t, which internal slot is sent
and with which gain. Any input may feed any number of outputs in one internal
slot (multicast), and an output may send one internal slot several times in a
frame (repeats). The host computes conflict-free maps, and the block does not
check them.

Each output sample is multiplied by the complex gain of its output slot (see
Gain below).

Latency
~~~~~~~

Output slot u of frame n is driven on ``out_data`` by the edge ``T_n + 137 + u``
and held until the next edge, so a receiver that samples on rising edges of
``clk_core`` takes it at edge ``T_n + 138 + u``. The latency is 137 cycles,
counted from the edge that samples an input to the edge that drives the output.
It is the same for every slot, port and map. ``out_sof[j]`` is high exactly in
slot 0 of an output frame whose ``out_valid[j]`` is high.

The throughput is 8 samples per cycle, sustained, with no back-pressure.

Frame acceptance
~~~~~~~~~~~~~~~~

Port 0 governs the frame timing. A frame is accepted when, over its 64 slots,
``in_valid[0]`` is high in every slot and ``in_sof[0]`` is high in slot 0 and
low in slots 1 to 63. Two bits travel with every frame:

* accepted, as above,
* map loaded, taken from the input-half page when the map is read for slot 0 of
  the frame (see Map swap below).

``out_valid[j]`` is high in all 64 slots of output frame n when both bits of
frame n are set, and low in all 64 slots otherwise. All 8 bits of
``out_valid`` are equal, and so are all bits of ``out_sof``. While the block is
unlocked, ``out_valid`` and ``out_sof`` are low.

A rejected frame (a traffic gap, a missing or extra frame start without a new
phase) gives an output frame with ``out_valid`` low in all 64 slots. The frames
before and after it are not affected.

Frame phase change
~~~~~~~~~~~~~~~~~~

When the block is locked and samples ``in_valid[0]`` and ``in_sof[0]`` both
high at an edge whose slot is not 0, it takes a new phase. That edge becomes
``T`` of a new frame with slot 0. Every frame in flight is dropped, so
``out_valid`` and ``out_sof`` are low from the edge after the phase change
until the first frame of the new phase reaches the output at ``T + 137``. A
pending swap completes at once for both halves, and the sticky phase error bit
is set. A frame start with ``in_valid[0]`` low never changes the phase, but it
rejects the frame that it falls in.

Alignment errors
~~~~~~~~~~~~~~~~

For every port k from 1 to 7, the sticky alignment bit k is set at any edge at
which the block, out of core reset, samples ``in_valid[k] != in_valid[0]`` or
``in_sof[k] != in_sof[0]``. This does not change the frame timing. A sample that
port k carries with ``in_valid[k]`` low is stored as zero, so it leaves the block
as zero (after the gain, which keeps zero). Port k's own ``in_sof[k]`` is not
used otherwise.

Output data while not valid
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The output data registers load only with samples whose output frame is valid.
While ``out_valid`` is low, ``out_data`` holds the last valid sample of its
port. Before the first valid output after a core reset ``out_data`` is
undefined.

Gain
----

The coefficients ``gain_i`` and ``gain_q`` are W-bit two's complement numbers
in Q2.(W-2), so 1.0 is ``2^(W-2)`` and the range is -2.0 to ``2 - 2^-(W-2)``.
With the input sample ``x = xi + j xq`` (12-bit two's complement each) and the
gain ``g = gi + j gq``::

   pi = xi * gi - xq * gq
   pq = xi * gq + xq * gi
   yi = sat12((pi + 2^(W-3)) >> (W-2))
   yq = sat12((pq + 2^(W-3)) >> (W-2))

The products are exact, ``>>`` is an arithmetic shift, so the rounding is half
up (toward plus infinity at a tie), and ``sat12`` clamps to -2048 and 2047.
Examples at W = 8: a gain of 1.0 (``gi = 64``, ``gq = 0``) passes every sample
unchanged; ``x = 3``, ``gi = 32`` (0.5) gives 2; ``x = -3`` with the same gain
gives -1; ``x = -2048``, ``gi = -128`` (-2.0) gives 2047 after saturation.

Map
---

Map word
~~~~~~~~

The map has two pages, 0 and 1, of 64 words of 277 bits, one word per slot.
Each word holds fields for the input half and the output half. The input half
sits at the bottom of the word and the output half at the top, so both macros of
a page carry live fields at every W. The bits between the halves are stored and
read back but unused. With ``O = 229 - 16 W``:

.. list-table::
   :header-rows: 1

   * - field
     - bits of the word
     - meaning for word (slot) t
   * - ``in_addr[k]``, k = 0..7
     - ``6k+5 : 6k``
     - slot of input port k read at internal slot t
   * - ``xbar_sel[j]``, j = 0..7
     - ``48+3j+2 : 48+3j``
     - input port that output port j takes at internal slot t
   * - ``out_addr[j]``, j = 0..7
     - ``O+6j+5 : O+6j``
     - internal slot that output port j sends in output slot t
   * - ``gain_i[j]``, j = 0..7
     - ``O+48+2Wj+W-1 : O+48+2Wj``
     - real part of the gain of output port j in output slot t
   * - ``gain_q[j]``, j = 0..7
     - ``O+48+2Wj+2W-1 : O+48+2Wj+W``
     - imaginary part of the gain of output port j in output slot t
   * - unused
     - ``O-1 : 72``
     - stored and read back, no effect

.. list-table:: Output-half offset by coefficient width
   :header-rows: 1

   * - W
     - O
     - live bits
     - unused bits
   * - 7
     - 117
     - 232
     - 45
   * - 8
     - 101
     - 248
     - 29
   * - 9
     - 85
     - 264
     - 13

Bits 255:0 of a word are held in the page's 64x256 macro and bits 276:256 in
its 64x21 macro. At every W the 64x21 holds gain bits of output ports 6 and 7.

Pages and halves
~~~~~~~~~~~~~~~~

The input half and the output half each have their own page pointer. After a
core reset both point at page 0, which is then the active page, and page 1 is
the shadow page. The host writes and reads the shadow page only. Page contents
are kept over a core reset and are undefined after power-up.

The map of frame n is read once per slot, for both halves together. The word of
slot t is read at edge ``T_n + 62 + t`` (slot 0 at ``T_n + 62``). The input
half of that word serves internal slot t of frame n, and the output half serves
output slot t of frame n - 1, whose output-stage reads run at the same time.
The page of each half is chosen at the read.

Map swap
~~~~~~~~

A swap command makes the shadow page active. The core accepts the command at
one edge of ``clk_core`` (called A below), and then:

* if the block is unlocked, both pointers change at once (at A), and the map
  loaded flag is set. A swap accepted at the edge at which the block locks is
  accepted while unlocked.
* otherwise the swap is pending. The input-half pointer changes at the first
  slot-0 map read after A, that is at the first edge ``T_n + 62`` later than A.
  From frame n on, the input half is read from the new page, and the map loaded
  flag is set at that edge. The output-half pointer changes at the next slot-0
  map read, ``T_n + 126``, so output frame n is sent entirely under the new map
  and output frame n - 1 entirely under the old one. The swap is then complete.
* a swap accepted at the edge of a slot-0 map read waits for the next frame.
* a phase change while a swap is pending completes it at once (both pointers at
  the new page, map loaded set), and a swap accepted at the edge of a phase
  change completes at once too.

The core accepts a command at the third or fourth edge of ``clk_core`` after
the edge of ``pclk`` that samples the transfer (see Handshake below), and always
before ``apb_pready`` rises for it. Every output frame is switched under one map,
with both halves from the same page.

The map loaded flag is cleared by a core reset. The loaded bit of frame n is the
flag's value as set at the slot-0 map read of frame n, so the first frame under
a newly loaded map is the first one with ``out_valid`` high, and the frame
before it is sent with ``out_valid`` low in all 64 slots.

Swap count
~~~~~~~~~~

From release 1.1 the core counts completed swaps in ``SWAPS``, so that the
host can confirm that each swap it commanded took effect. The count steps by one
at the edge where a swap completes, and at no other edge:

.. list-table::
   :header-rows: 1

   * - swap
     - edge that steps ``SWAPS``
     - ``CORE_STATUS`` at that edge
   * - pending, then landed
     - the slot-0 map read that moves the output half
     - bit 4 changes and bit 1 falls
   * - pending, then a phase change
     - the phase change
     - bit 1 falls, bits 3 and 4 take the new page
   * - accepted while unlocked, or at the edge of a phase change
     - A, the edge that accepts it
     - bits 3 and 4 change, bit 1 stays low
   * - refused (``SWAP`` while a swap is pending, or a ``CMD`` value other
       than 1, 2 or 4)
     - none
     - unchanged

The input-half move of a pending swap (bit 3 at the first slot-0 map read) does
not step the count. A core read takes ``SWAPS`` and ``CORE_STATUS`` as they were
before the edge at which the core serves it, so a read served at the edge of a
completion returns the old count, and a ``CORE_STATUS`` read at that edge still
shows bit 1 high. A swap that completes at once has stepped the count before
``apb_pready`` rises for its ``CMD`` write.

The count is cleared by a core reset, kept over an APB reset, and wraps from
255 to 0. For example, 257 swaps while unlocked leave it at 1.

Host access
~~~~~~~~~~~

The host writes a map word by writing the slot index to ``SLOT``, the 277 bits
to ``STAGE0`` to ``STAGE8``, and then ``CMD`` with ``WRITE``. The staging word
is written to the shadow page at the slot. ``CMD`` with ``READ`` copies the
shadow page's word at the slot into the staging word, which is then read from
``STAGE0`` to ``STAGE8``. While a swap is pending, ``WRITE``, ``READ`` and a
second ``SWAP`` are refused with ``apb_pslverr`` and have no effect, and so is
one that the core serves at the edge at which the swap completes. The staging
word and ``SLOT`` may be written at any time.

APB registers
-------------

The interface is APB3 (``apb_pready``, ``apb_pslverr``, no ``pstrb``). Bits 1:0
of the address are ignored. Registers marked APB are answered in the pclk domain
with no wait state. Registers marked core are held in the clk_core domain and
reached through the handshake below, with wait states.

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 8 60

   * - address
     - name
     - domain
     - access
     - contents
   * - 0x000
     - ``ID``
     - APB
     - RO
     - ``{16'h5357, 8'(W), 8'h01}``
   * - 0x004
     - ``STATUS``
     - APB
     - RO
     - bit 0: core in reset, as seen by the APB domain; other bits 0
   * - 0x010
     - ``SLOT``
     - core
     - RW
     - bits 5:0 slot index, other bits 0; 0 after core reset
   * - 0x014
     - ``CMD``
     - core
     - WO
     - bit 0 ``WRITE``, bit 1 ``READ``, bit 2 ``SWAP``; reads as 0
   * - 0x018
     - ``CORE_STATUS``
     - core
     - RO
     - bit 0 locked, bit 1 swap pending, bit 2 map loaded, bit 3 input-half page,
       bit 4 output-half page, other bits 0
   * - 0x01C
     - ``ERRORS``
     - core
     - RW1C
     - bit 0 phase error, bits 15:9 alignment error of ports 7 to 1 (bit 8+k for
       port k), other bits 0; all 0 after core reset
   * - 0x020
     - ``SWAPS``
     - core
     - RO
     - bits 7:0 swaps completed since core reset, modulo 256, other bits 0;
       0 after core reset (release 1.1 on)
   * - 0x040 + 4k
     - ``STAGEk``, k = 0..8
     - core
     - RW
     - bits ``32k+31 : 32k`` of the staging word; ``STAGE8`` holds bits 276:256 in
       its bits 20:0, its bits 31:21 read as 0. Not reset.

A write of 1 to a bit of ``ERRORS`` clears it, unless the same edge sets it
again, in which case it stays set. ``CMD`` must be written with exactly one of
its three bits set.

``apb_pslverr`` is high, and the transfer has no effect, for:

* an address not in the table (read or write),
* a write to ``ID``, ``STATUS``, ``CORE_STATUS`` or ``SWAPS``,
* a write to ``CMD`` with a value other than 1, 2 or 4,
* ``CMD`` with ``WRITE``, ``READ`` or ``SWAP`` while a swap is pending,
* any access to a core register while the APB domain sees the core in reset
  (``STATUS`` bit 0), and a core transfer in flight when it sees the core reset
  assert (see Resets).

The first three cases are decided in the pclk domain and answered at once,
like an APB register. A command refused because a swap is pending is decided by
the core and answered through the handshake. Reads that end with an error, and
every write, return 0 on ``apb_prdata``.

Transfer timing
~~~~~~~~~~~~~~~

The block starts a transfer at the first edge of ``pclk``, out of APB reset, at
which it samples ``apb_psel`` high with no transfer of its own in progress. In a
normal transfer that is the edge at the end of the setup phase. For an APB
register, an error decided in the pclk domain, or a core register while the core
is in reset, ``apb_pready`` is high in the next cycle, so the transfer takes
exactly one access cycle. For a core register the transfer crosses to the core
and ``apb_pready`` stays low until the acknowledge returns. At 100 MHz and
either ``clk_core`` grade (1.125 or 1.2 GHz) ``apb_pready`` rises after the third pclk edge from the start, so the
access phase takes four cycles, when the acknowledge of the previous transfer is
already low. A transfer that follows another at once waits one or two cycles
more.

Handshake
~~~~~~~~~

A core transfer raises a request at the edge that starts it, with the address,
the write flag and the data held stable in the pclk domain until it ends. The
request is taken into clk_core by a two-flop synchronizer, and the core acts on
it at the next edge (the third or fourth edge after the request rose). It is
the fourth only when the request changes within the setup window of the first
clk_core edge after it, so the edge follows the phase of the two clocks. The
core then raises its acknowledge with the read data and error flag held
stable. The acknowledge is taken into pclk by a two-flop synchronizer, and at
the edge that sees it the APB side drops the request and sets ``apb_pready``.
The core drops its acknowledge once it sees the request low, and the APB side
starts no new request until it sees the acknowledge low. A transfer that must
raise a request waits in that time, with ``apb_pready`` low.

Requests that meet
~~~~~~~~~~~~~~~~~~

Only one APB transfer is in progress at a time, so host accesses to the staging
word, ``SLOT`` and ``CMD`` are ordered by the bus. The cases below are where a
host request meets the traffic or a reset.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - swap accepted before the slot-0 map read of frame n
     - frame n is the first under the new map
   * - swap accepted at the edge of the slot-0 map read of frame n, or later
     - frame n + 1 is the first under the new map
   * - swap accepted while unlocked, or at the edge of a phase change
     - both halves switch at once
   * - ``WRITE``, ``READ`` or ``SWAP`` while a swap is pending
     - refused with ``apb_pslverr``, and so is one that the core serves at the
       edge at which the swap completes
   * - ``WRITE`` or ``READ`` and the datapath's map reads
     - never meet, because the datapath reads the shadow page only while a swap
       is pending
   * - new alignment or phase error at the edge of a write of 1 to its bit
     - the bit stays set
   * - core reset during a core transfer
     - see Resets
   * - APB reset during a core transfer
     - see Resets

Resets
------

Both resets are active low and asserted asynchronously. Each reset input is
taken into each clock domain that uses it by a reset synchronizer, which
asserts at once and releases after two edges, followed by two plain flip-flops
on the same clock. Every register with a reset takes it from the second plain
flip-flop, so it enters and leaves reset at a clock edge, in the same cycle as
every other register of its domain.

.. list-table::
   :header-rows: 1

   * - event
     - edges of the domain's clock
   * - reset input falls
     - registers are reset from the third edge after the fall (the second plain
       flop output rises after the second edge)
   * - reset input rises
     - registers are still reset at the fourth edge after the rise and act
       normally from the fifth (sixth when the rise meets the first edge's
       setup window)

``rst_core_n`` must be low for at least 3 cycles of ``clk_core``, and nothing
limits the time between two pulses. Because its synchronizer into pclk asserts
asynchronously and releases only after two pclk edges, the APB domain sees
every such pulse as a core reset for at least one pclk cycle, however short it
was. ``presetn`` must be low for at least 3 cycles of
``pclk``, and the host starts no transfer while it is low.

Core reset alone
~~~~~~~~~~~~~~~~

``rst_core_n`` clears the frame lock, the slot counter, the page pointers, the
swap state, the map loaded flag, the frame bits in flight, ``SLOT``, ``ERRORS``,
``SWAPS`` (release 1.1 on)
and the core side of the handshake. ``out_valid`` and ``out_sof`` are low from
the third edge after the fall. The map pages and the staging word keep their
contents. The first frame start that can lock the block is one sampled at the
fifth edge after the rise.

The APB domain takes the core reset through its own synchronizer and shows it
in ``STATUS`` bit 0. A transfer that starts at the third pclk edge after the
fall is the first to see the core in reset, and one that starts at the fourth
edge after the rise is the last. While the APB domain sees the core in reset:

* an access to a core register completes at once with ``apb_pslverr``,
* a core transfer in flight when it asserts ends with ``apb_pslverr`` at the
  edge that sees it, and its request is dropped. A transfer whose acknowledge
  is seen at the same edge also ends with ``apb_pslverr``.

After its reset the core acts on a request only once it has seen the APB
domain's view of its reset and then the request line low (releases 1.0.2,
1.1.2, 2.0.2, 2.1.2 and 3.0.2). The view is ``STATUS`` bit 0 while the first
plain flop of the APB domain's synchronizer still shows the reset, so it ends
one pclk edge before ``STATUS`` bit 0 falls. It reaches clk_core through a
two-flop synchronizer, and the core takes it only when it is high at two
clk_core edges in a row, because the two flops can change at the same pclk
edge. A request that the APB side raised before it saw the core reset,
including one raised in the first pclk cycles after a short pulse or in the
pclk cycle between two short pulses, therefore never acts in the core after
its reset. A command that ends with
``apb_pslverr`` because of a core reset leaves the state of a plain core
reset, with these exceptions, because memories and the staging word keep their
contents over the reset: a ``WRITE`` may or may not have written the shadow
page's word at the slot, which then holds either the old or the new word,
never a mix; a ``READ`` may or may not have copied that word into the staging
word; and a write to ``STAGEk`` may or may not have taken effect.

In releases 1.0.1, 1.1.1, 2.0.1, 2.1.1 and 3.0.1 the view is ``STATUS`` bit 0
itself. When a second pulse falls in the pclk cycle before the APB domain's
view of the first one ends, ``STATUS`` bit 0 is low for one pclk cycle in
between, at the fourth pclk edge after the first rise. A pulse of a few
cycles is then over in the core while the first view is still in the
synchronizer, and the core takes that view for its own. A transfer that
starts at the fifth pclk edge after the first rise can then act in the core
and still end with ``apb_pslverr``.

In releases 1.0, 1.1, 2.0, 2.1 and 3.0 the core waits only for the request
line low after its reset. A transfer that starts at the first or second pclk
edge after the fall of a pulse shorter than about 20 clk_core cycles can then
act in the core and still end with ``apb_pslverr``.

The first access to a core register that starts at the first pclk edge after
``STATUS`` bit 0 falls is served normally.

APB reset alone
~~~~~~~~~~~~~~~

``presetn`` clears the APB domain: the transfer state, ``apb_pready``,
``apb_pslverr``, ``apb_prdata`` and the request. Traffic and the core registers
are not affected. While the APB domain is in reset, ``apb_pready`` is low and no
transfer is started. The block may still raise ``apb_pready`` for a transfer in
flight at the first or second pclk edge after the fall. A transfer that has not
ended when the APB domain enters reset, at the third pclk edge after the fall,
is abandoned. If its request had already reached the core it is carried out
there, otherwise it has no effect, so the host must treat a command cut by its
own APB reset as unknown and read the state back. After the reset the APB side
waits until it sees the acknowledge low before it raises a request, so an
abandoned command can never complete a later transfer. A transfer that starts
at the first pclk edge out of reset is served normally (``ID`` at once, a core
register after the handshake).

Test mode
---------

With ``scan_mode`` high the APB domain is clocked by ``clk_core`` and both reset
inputs drive the registers' resets directly, around the synchronizers, so every
scan flip-flop is on one clock. ``scan_en`` high shifts the 16 chains from
``scan_in`` to ``scan_out`` and opens every clock gate. Scan shift runs at
200 MHz.

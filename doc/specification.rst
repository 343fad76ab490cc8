Figbird-WDE specification
=========================

Figbird-WDE is the SSP initiator write-data engine of a 24G SAS host bus
adapter. The adapter carries two engines, and each serves eight phys. The
engine takes XFER_RDY and first-burst descriptors from the receive transport
block, reads the command's I/O context, walks its scatter-gather list (SGL),
reads the payload from host memory over a 256-bit AXI4 read master, realigns
it into a per-port buffer and sends SSP DATA frames on eight 64-bit transmit
streams, one for each phy. It also carries the host bridge's 288-bit
completion bus to the receive DMA engine through two register stages.

The block is closed flat in ASAP7 as one sign-off level, ``figbird_wde``,
which is also the top module. It runs at 1.0625 GHz and holds 23 SRAM macros
and, in the routed layout route_8, 125,729 standard cells without taps,
fill and decap, which is the planned size that the trial synthesis set (see
Trial synthesis and tag count). Ports, formats and registers are specified in
the Figbird-WDE interface document, and the connection to the rest of the
adapter in the Figbird-WDE integration notes.


Operation
---------

A grant moves through the block in these steps:

#. The descriptor intake takes at most one descriptor a cycle from
   ``desc_*`` into a two-entry skid buffer.
#. The context pipeline reads the 192-bit context, checks the descriptor
   against it, writes the new next offset back and places the grant in the
   port's grant queue. A failed check changes nothing in the context and
   posts a done entry with its status.
#. The walker plans one frame at a time, taking the ports round robin among
   those with a queued grant and a free buffer slot. It maps the frame onto
   the SGL and splits it into host reads of at most 1,024 bytes that cross
   no 4 KB host boundary, SGE boundary or frame boundary.
#. The prefetcher gives the frame one slot of its port buffer and issues its
   reads on AXI ID equal to the port number. The frame's first read waits for
   a free tag, which the frame holds until its last beat has arrived.
#. The alignment and merge path rotates each read beat into buffer
   alignment, merges it with the port's residue word and writes whole
   256-bit words into the port buffer. It reports the frame buffered after
   its last word is written.
#. The scheduler opens a connection for the port, counts its RRDY credits
   and issues a frame when the payload is buffered, the connection is open
   and the port has credit.
#. The frame builder writes the three header words and the payload into the
   port's two-clock FIFO, and the link half sends them on ``port_tx_*`` in
   link_clk.
#. When the last word of the grant's last frame has moved on the port, the
   scheduler posts the grant's done entry, which software reads from the
   DONE register.

Host read latency stays out of the issue loop, because a frame issues only
when all of its payload is in the buffer.

.. list-table:: Units
   :header-rows: 1
   :widths: 18 18 48 16

   * - Unit
     - Module
     - Function
     - Memories
   * - Descriptor intake
     - ``wde_desc_intake``
     - Skid buffer on ``desc_*`` and decode
     -
   * - Context pipeline
     - ``wde_ctx_pipe``
     - Arbitration of write-backs, window accesses, refills and
       descriptors for the context RAM, context check, write-back,
       per-context lock, parks and refill
     - 3 x 256x64
   * - Pending store
     - ``wde_pending_store``
     - One waiting grant a context, in one list a port, with link-reset
       marks
     -
   * - Walker
     - ``wde_sge_walk``
     - Per-port grant queues, frame and read planning over the SGL
     - 4 x 256x64
   * - Prefetcher and read-tag tracker
     - ``wde_prefetch``
     - Tags, slots, per-port burst queues, AR channel
     -
   * - Alignment and merge path
     - ``wde_align``
     - R channel, rotation, residue merge, buffer writes, buffered report
     -
   * - Port buffers
     - ``wde_port_buf`` x 8
     - One 8 KB buffer a port, eight 1 KB slots
     - 8 x 256x256
   * - Frame builders
     - ``wde_frame_build`` x 8
     - Header and payload into the port FIFO, own clock gate
     - 8 x 64x64 two-clock
   * - Link halves
     - ``wde_port_link`` x 8
     - The link_clk side of each port, with the FIFO read, ``port_tx_*``,
       OPEN, close and RRDY
     -
   * - Connection scheduler
     - ``wde_sched``
     - Connection state, credits, frame queues, eight-way issue, done entries
     -
   * - Register slave
     - ``wde_ahb_regs``
     - 32-bit AHB-Lite slave on fab_clk, register map, windows, done queue
     -
   * - Pass-through
     - ``wde_pass_stage`` x 2
     - One 288-bit register stage each, without reset
     -

SRAMs, clock gates and synchronizers are instantiated only through the
wrappers ``wde_sram_256x64``, ``wde_sram_256x256``, ``wde_fifo_ram_64x64``,
``wde_clock_gate`` and ``wde_sync``. The write-data chain uses three copies of
``wde_write_copy``.


Pipelines
---------

Cycles are counted in core_clk. Edge 0 is the core_clk edge at which a
transfer is taken, and cycle *n* is the period that ends at edge *n*.

Context pipeline
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Action
   * - 0
     - ``desc_valid`` and ``desc_ready`` are high at edge 0, and the descriptor
       is registered in the intake.
   * - 1
     - The arbiter chooses among a write-back, a window access, a refill
       of the pending store and a descriptor, in that order of priority. The winner's context index is
       on the three RAMs' address pins at edge 1.
   * - 2
     - Address stage. The three 64-bit words come out of the RAMs, a
       write-back for the same context in this cycle is forwarded into
       word 2, and the words are registered at edge 2.
   * - 3
     - Check stage. The checks run and their outcome is decided. At edge 3
       a passing descriptor is written to the port's grant queue as a
       grant, ``grant_valid`` reaches the scheduler, and the port's
       core-side OPEN request flag is set when the fast path applies (see
       Connections). When the port cannot take it there, the grant waits
       in the port's park or in the pending store (see Pending grants). A
       failing descriptor loads the error register for the done queue.
   * - 4
     - The write-back of a passing descriptor has the arbiter and writes
       word 2 (next offset) at edge 4.

A descriptor enters the pipeline only when the address stage is empty and
the check stage will not hold, so a descriptor can enter at most every
second cycle. The write-back of one descriptor then falls in
the address stage of the next, where it is forwarded, and each descriptor
sees the next offset of the one before. While the check stage holds, no
descriptor enters, so no write-back can be missed. A refill of the pending
store and a window access still take the RAM then.

A window write is written into the three RAMs in the cycle in which it wins
the arbiter, and ``window_context_done`` is high in the next cycle. A window
read enters when the address stage is empty, and its data return through a
register of their own with ``window_context_done`` two cycles after it wins
the arbiter, so a held check stage never delays it. A context is locked
while a descriptor for it is in the address stage or in its first cycle in
the check stage, in which the check is decided, and a window access to a
locked context waits. A descriptor that then holds the check stage keeps its
decided outcome and no longer locks its context. The write-back that follows the
check has the arbiter ahead of any window access, so a window access that
comes after a descriptor sees that descriptor's next offset. While a window
access waits, no descriptor enters the pipeline, so no descriptor passes an
earlier window access and a stream of descriptors cannot lock it out.

A failing descriptor goes to a one-entry error register, and holds the
check stage only while that register is occupied and the done queue does not
take its entry. The intake then fills, and ``desc_ready`` falls. The error
register passes its entry to the done queue at once, so a failed check can
pass earlier grants of its port.

A descriptor for a port whose link half is in reset, or has not finished its
flush after a link reset, passes the other checks first and then fails with
LINK_RESET. Like every failed check it changes nothing in the context, so
its offset is still the context's next offset when the port is back.

Pending grants
~~~~~~~~~~~~~~

A passing descriptor goes straight into its port's grant queue (edge 3) when
the queue has space and the port has no grant in its park, in its list in
the pending store or in a refill. Otherwise the grant waits, in order of
acceptance, first in the port's park and then in the pending store, so that
descriptors for other ports go on.

- The park is a register of one whole grant for each port. Parks pass their
  grants to the queues round robin and ahead of the check stage. A grant
  enters the park when the park is free and nothing of its port waits in the
  store or in a refill.
- The pending store holds one grant for each context, in registers: its
  transfer tag, length and the index of the next context in its port's list,
  48 bits, with a valid bit. Each port keeps the head and tail of its list. A
  grant that cannot enter the queue or the park joins the tail of its port's
  list at edge 3, where the list and the context's valid bit change. The
  entry itself is written at edge 4 from an append register, so that the
  entries' clock gates take their enables from registers.
- When a port's park is free and its list is not empty, the store moves the
  list's head into the park by a read of the context RAM (refill). In cycle
  F0 the head is chosen round robin among those ports, and the park is held
  for it from then on. In F1 the refill has the RAM, below a write-back and a
  window access and ahead of a descriptor, which waits that cycle, and it
  copies the head's tag, length and link into its own registers. The entry
  is free from edge F1, and the list's head moves on at edge F2. In F2 the
  refill's registers take the destination, initiator tag, hashed destination
  and SGL from words 0 and 1 and the grant's end, and at edge F3 the park
  takes the grant with the offset equal to that end less the grant's length.
  One refill is in flight at a time.

When the refill takes the only grant of a list in the cycle in which another
grant of that port joins it, the new grant becomes the head. The refill needs
nothing from the check stage, so it runs while the check stage holds.

The grant's end is the context's next offset, read in F1. It is right because
a context has at most one grant in the store, and no later passing
descriptor of that context can enter the queue or the park while its port's
list or refill holds that grant, so none has written a next offset beyond
it. The exception is a passing descriptor of the same context that waits in
the check stage because its context already has a grant in the store. It
has written its next offset back, and its own offset is the stored grant's
end, so a refill for that context whose check stage holds such a descriptor
in F2 takes the end from that descriptor's offset instead. The held
descriptor can leave the check stage at edge F2 at the earliest, so it is
still there in F2.

A stream that keeps SAS's rule of one XFER_RDY in flight for each write
command never has two grants of one context waiting (see the interface,
Descriptor stream). A passing descriptor whose context already has a grant
in the store holds the check stage until the refill has taken that grant,
and every later descriptor waits with it. A port without other grants can
therefore take four descriptors for one context, two queued, one parked and
one stored, before the check stage holds.

A passing grant that waits in the check stage, a park, the store or the
refill while its port's link half is in reset enters the grant queue with
status LINK_RESET, as the grants already queued get it. For the store, in
every cycle in which its link half is in reset or has not finished its
flush, a port marks the tail of its list as the list stands after that
cycle's append and refill, and sets no mark when the list is then empty. A grant that joins the list with the flag, one that waited in the
check stage through the reset, moves the mark to itself. Every grant up to
the marked one leaves the store with the flag, and the mark ends when the
marked grant leaves. A core reset empties the parks, the lists, the valid
bits and the refill. A window write of a context whose grant waits in the
store applies to that grant (see the interface, Conflicts and ordering).

Walker
~~~~~~

The walker keeps ``GRANTS_PER_PORT`` = 2 grants for each port. A grant is
written at edge 3 and stays at the head of its queue until the scheduler
retires it. One planning engine serves every port. It takes the ports round
robin, starting after the last port served, among those that can make
progress. A port about to start a frame needs a grant not yet fully planned
and a free slot, and a port inside a frame needs room for its next read (see
Prefetcher). The engine stays with a port until it hands the frame over,
until the port has no room for its next read (the port is taken up again on
a later turn), or until it hands over a frame of length 0. It never waits on
a tag or on another port's resources, so a port that is blocked or slow holds
only its own grant queue and slots, and the other ports keep their turns.

The engine plans at most one read every five cycles, and one frame of a
single read every eight cycles. At full rate the eight ports together need a
1 KB frame every 58 core cycles, so the engine is far ahead.

To find a grant's first byte, the engine walks the SGL from its first entry
and subtracts entry lengths until the grant offset falls inside an entry, in
about three cycles an entry. Entries of length 0 are skipped, and the index
wraps from 511 to 0. When the port's last planned grant was for the same
context and ended exactly at the new grant's offset, the walk continues from
that position without a seek. Any window write, of a context or of an SGE,
clears this position for every port.

Frames carry 1,024 bytes, except the last of a grant, which carries the
rest. Each read is the smallest of the bytes left in the frame, the bytes
left in the SGE and the bytes up to the next 4 KB host boundary, so a read
never exceeds 1,024 bytes. A frame is handed to the prefetcher in the same
cycle as its last read, and the prefetcher passes it to the scheduler one
cycle later, always ahead of the frame's buffered report.

When a read ends its SGE before the grant ends, the engine looks for the
next entry before it goes on. If the list has no byte left (entries of
length 0 at its end are looked through), the frame is handed over as the
grant's last, with status SGL_SHORT and the length that the list covers.
This holds when the list ends inside a frame, and also when it ends exactly
at the end of a frame, so a frame whose bytes are all in the list is still
the short frame when the list ends with it. If the list holds no byte at the
grant offset, the engine hands over a single frame of length 0 with status
SGL_SHORT, which takes no slot and no tag, issues no read and gets no
buffered report.

A grant fails when the scheduler marks it OPEN_REJECTED, LINK_RESET or
HOST_ERROR (see Errors and completion). The engine reads the mark each time it
takes up the port, and it plans no further frame of a failed grant. A frame
that it is already planning is planned to its end. The engine then ends the
grant with a frame of length 0, which takes no slot or tag and issues no read.
It starts that frame only when the port holds no slot, so every frame planned
before it has left its slot by then. A grant whose last frame was planned
before the failure needs no such frame, and the discard of that last frame
ends it. A grant that fails while the engine seeks its first byte has no
planned frame, so the engine leaves the seek and hands over the frame of
length 0 at once. The position of a grant that ended early is never used. It
is kept at the end of the grant's last planned frame, or at the grant offset
when no frame was planned, and so lies before the context's next offset, at
which the next grant of the context starts. That grant therefore seeks from
the SGL's first entry.

The SGE store has two banks, with entry *i* in bank *i*\ [0] at row
*i*\ [8:1]. A window access to the store is taken in any cycle in which the
engine does not read it, and is done two cycles after it is taken, for a
write as for a read, which returns the 128-bit entry.

Prefetcher
~~~~~~~~~~

A tag is a count of frames whose reads are at the host, from 0 to
``NUM_TAGS``, and holds no other state, since each frame travels with its
reads in its port's burst queue. A frame takes a tag when its first read is
loaded into the AR output register, which is one cycle ahead of its AR
handshake while ``axi_arready`` is high. It returns the tag when the
alignment path takes the last beat of its last read from the R skid buffer,
one cycle after that beat's handshake when the path does not hold. Slots are
taken in ring order in each port, from slot 0 after reset, when the frame is
handed over, and are freed by the scheduler's slot release. A frame of length
0 takes neither.

A planned read enters its port's burst queue and the port's address register
one cycle after it is planned. The burst queue holds 8 reads a port, each
from planning to its last beat, and one read a port waits for the AR
channel. The AR output register takes the next waiting address, round robin
over the ports starting after the last port issued, and reloads only when it
is empty, so ``axi_arready`` drives nothing but the valid flag. This limits
the AR channel to one address every two cycles, far above the rate that
1 KB reads need. A waiting read that is the first of its frame takes part in
the round robin only while a tag is free, and the other reads always do.
While such a read waits, its port has no room for a further read, so the
walker passes the port over rather than wait for a tag.

Alignment and merge path
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Action
   * - 0
     - The beat is taken into the R skid buffer (two beats).
   * - 1
     - The beat is decoded against the head read of its port (by RID) and
       rotated by whole 8-byte lanes.
   * - 2
     - The rest of the rotation by (buffer offset minus host offset) mod 32
       bytes, the merge with the port's residue word, and the phase check.
       A whole word is loaded into the merge register.

A read is rotated by (frame position of its first byte minus host address)
mod 32 bytes, toward higher lanes. A buffer word is written when it is
complete or when it holds the frame's last byte, and in a frame's last word
the bytes past the end of the frame are 0, which gives the fill bytes. Only a
frame's last beat can complete two words. The second is then written in the
next cycle, and the stage holds for that cycle. The stage also holds for one
cycle when its write would reach the buffer pins in the port's read phase
while the port's builder claims that phase (see Write-data chain and port
buffer access). A hold stops the skid buffer, and the registered
``axi_rready``, which is low during reset, falls in the cycle after both of
its entries are full.

A builder claims its phase only while its FIFO is low, so most writes go
straight through, and a read's beats that come back to back are taken one a
cycle. Where every builder claimed, one port's beats would be taken on three
cycles in four; full rate needs 57% of the cycles.

``wde_align`` reports the frame buffered three cycles after the
``merge_valid`` of its last word, the partial one included, when that word
has passed the pins of every buffer on the chain. The report carries the
port, the slot and an error flag, which is set when any beat of the frame
had a response other than OKAY. Every frame but one of length 0 gets exactly
one such report, in slot order for each port, and a slot is never released
before its frame has been reported, so a late report cannot name the slot's
next frame.


Write-data chain and port buffer access
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The merge register loads copy A, which loads copy B, which loads copy C, one
cycle apart, with the write address and enables beside the data. A copy
drives the write pins of its own buffers in the cycle that it holds the
word.

.. list-table::
   :header-rows: 1

   * - Copy
     - Channel
     - Ports
     - Cycles after ``merge_valid``
   * - A
     - A
     - 0, 1
     - 1
   * - B
     - B
     - 2 to 5
     - 2
   * - C
     - C
     - 6, 7
     - 3

Each port buffer is a single-port macro with no write mask. A free-running
two-bit counter, ``buffer_phase``, reset to 0 by the core reset, gives every
port one read cycle in four. The builder of port *p* reads only when
``buffer_phase`` equals *p* mod 4, so it reads one 256-bit word every four
cycles, which is one 64-bit word a cycle into the FIFO.

A read cycle goes to the read or to a write, never both, and an assertion in
``wde_port_buf`` checks it. The builder *claims* its read cycles (a register,
``read_claim``) while it has words left to read and its FIFO holds fewer
than 16 words. The alignment path sees the claims through two registers and
keeps its writes out of a claimed read cycle. When a write reaches the
buffer pins in an unclaimed read cycle, the builder, which sees that write
one register up the chain in its request cycle, makes no read and tries
again four cycles later. A read can therefore lose its cycle only to a write
decided while the claim was clear, at most seven cycles earlier, when the
FIFO held at least 16 words (14 in fact, as the builder sees the read
pointer about two words late). The link half takes a word every 3.54 core
cycles, so the reads that the claim brings back refill the FIFO long before
it runs dry. With no write for the port in flight, the builder reads as if
every cycle were claimed.

Buffer byte *b* of slot *s* is in word 32\ *s* + *b* / 32, at bits
8(*b* mod 32)+7:8(*b* mod 32).

Issue and frame building
~~~~~~~~~~~~~~~~~~~~~~~~

A frame issues when all of these hold for its port:

* it is the oldest frame of the head grant, and all its payload is
  buffered,
* the link half is running (no flush in progress) and the connection is
  open to the head grant's destination,
* the port has a credit,
* the frame builder is free, and fewer than four frames are in the FIFO.

The credit check, the eight-way round-robin choice and the credit decrement
take one cycle, and at most one frame issues a cycle. The issue is registered
and reaches the builder in the next cycle. The builder writes the three
header words and then the payload words into the FIFO at one word a cycle,
3.5 times the link rate, and stalls only when the FIFO is full. At issue it
also writes the frame's word count and last-word keep into a four-entry
register FIFO, so the link half can end one frame and start the next in
consecutive link cycles. The builder is busy until the frame's last word is
in the FIFO, and its clock gate is enabled only while it has work.

The link half starts a frame when its record is visible, at least four of its
words are in the FIFO (every frame has at least four), the connection is open
and it has a credit of its own count. Four words are enough because the
builder writes a word every core cycle from the first payload word while the
FIFO has room, and the link half takes one every 3.54 core cycles, so word
*j* after the start has been written long before it is needed, even after
the wait of up to four cycles for the first payload word behind the header.
A read gives way to a write only while the FIFO holds at least 14 words, so
the words ahead of the link half cover the lost cycles.
A builder stalled on a full FIFO leaves about 60 words for the link half,
far more than the three link cycles that it needs to resume.

The FIFO's read data, which the macro holds until the next read, and one
hold register stand ahead of the output register. ``port_tx_ready`` reaches
the output register's load enable through one OR gate with the registered
idle flag, and the rest of the logic learns whether a word moved from
registered copies one link cycle later. If the FIFO runs dry inside a frame,
which happens only after a core reset has stopped the builder, the link half
ends the frame with an abort word and drops the rest of it.


Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macros
     - Organisation
     - Clock
   * - Contexts, 256 x 192 bits
     - 3 x ``fakeram_256x64``
     - Word *w* of context *i* is RAM *w*, row *i*
     - core_clk
   * - SGE store, 512 x 128 bits
     - 4 x ``fakeram_256x64``
     - Entry *i* is in bank *i*\ [0], row *i*\ [8:1]. Bank *b* is RAM
       2\ *b* (bits 63:0) and RAM 2\ *b*\ +1 (bits 127:64)
     - core_clk
   * - Port buffers, 8 KB each
     - 8 x ``fakeram7_256x256``
     - Slot *s* of port *p* is rows 32\ *s* to 32\ *s*\ +31 of buffer *p*
     - core_clk
   * - Port FIFOs, 64 words each
     - 8 x ``fakeregfile_64x64``
     - One 64-bit frame word a row
     - write core_clk, read link_clk

The FIFO macro must hold its read data while its read enable is low, because
the link half relies on it. The project's own model of ``fakeregfile_64x64``
does so, and every simulation of the netlist uses that model.

Each macro's clock pin is driven through a clock gate in its wrapper, enabled
by the macro's own enable: ``ce_in`` for the SRAMs, ``wen_in`` and ``ren_in``
for the FIFO's two clocks. The macros' timing views charge every clock edge,
whatever the enables hold, so an SRAM that is not accessed still drew its
clock power until release 2.0. The FIFO's write clock is core_clk through the
wrapper's gate.

The macros total 29,132 um2. Their pins stand on one vertical edge on M4, and
they obstruct M1 to M4. SRAM contents are never reset. The macros have a
single typical timing view, so they carry a 10% derate, and every figure that
rests on them is an estimate.


Queues and tables
-----------------

.. list-table::
   :header-rows: 1

   * - Structure
     - Size
     - When full
   * - Intake skid buffer
     - 2 descriptors
     - ``desc_ready`` low
   * - Context locks
     - the contexts in the address stage and in the first cycle of the
       check stage
     - a window access waits, and descriptors wait behind it
   * - Grant queues
     - 2 a port
     - the grant waits in the port's park
   * - Parks
     - 1 grant a port
     - the grant joins its port's list in the pending store
   * - Pending store
     - 1 grant a context, in one list a port
     - cannot be full for a stream that keeps one XFER_RDY in flight for
       each command; a passing descriptor whose context already has a
       stored grant holds the check stage, and later descriptors wait
   * - Check error register
     - 1 entry
     - the check stage holds a failing descriptor
   * - Read tags
     - ``NUM_TAGS`` = 32, one a frame
     - a frame's first read waits in its port's address register, and the
       walker passes the port over
   * - Buffer slots
     - 8 a port, 1 KB each
     - the walker passes the port over
   * - Burst queues
     - 8 reads a port, and one address register a port
     - the walker passes the port over
   * - R skid buffer
     - 2 beats
     - ``axi_rready`` low
   * - Frame queues (slot rings)
     - 8 a port
     - cannot overflow, as a frame holds a slot
   * - Port FIFOs
     - 64 words a port
     - the frame builder stalls
   * - Frame register FIFOs
     - 4 frames a port
     - no frame issues for the port
   * - Credit counts
     - 8 bits a port, at most 127 credits ahead of the frames sent
     - further ``port_rrdy`` pulses are ignored
   * - Finished grants
     - 2 a port
     - the next finished grant stays at the head of its grant queue
   * - Done queue
     - 16 entries, the last one kept for a completion
     - completions and check failures wait
   * - AHB staging registers
     - command and 192 data bits
     - ``ahb_hreadyout`` low


Connections
-----------

The link half owns the connection, and the scheduler keeps a copy of its
state (closed, opening, open, closing). A port opens a connection to the
destination of the grant at the head of its grant queue when it has no
connection, provided that grant has no failure yet and has frames. When the
port is connected to another destination, it first closes that connection,
after every frame of the earlier grant has left the FIFO, and then opens. A
connection stays open while the head grant is for the same destination. The
scheduler requests the close when no frame is in the FIFO or the builder,
and the head grant is absent, has failed or is for another destination. The
walker's report of its head grant is used only from the third cycle after
the queue changes, so that it is current.

In the fast path, a grant for a port with an empty grant queue, no
connection, no open or close in progress, an empty FIFO and an idle builder
sets the port's core-side OPEN request flag at edge 3. The link half samples
the flag through a two-register synchronizer, and ``port_open_req`` rises two
link_clk edges after the edge whose first stage captured the flag.

Credits are counted from the ``port_rrdy`` pulses of the open connection and
start at zero at each open. The link half counts them in an 8-bit counter and
sends the count to the core in Gray code. While the port is closed the
scheduler takes the received count plus the frames issued and not yet taken
as its used count, and it adds one for each frame issued, so a frame issues
only when the two counts differ. After a close by the link layer the
scheduler's credit therefore starts at minus the frames still in the FIFO
and never runs ahead of the link layer's. The link half also starts a frame
only with unused credit of its own.

An accept and a ``port_closed`` in the same link cycle are taken as a
connection that closed at once. A frame whose first word is on the port in
or before the cycle of a ``port_closed`` belongs to that connection and is
sent to its end. The link half registers ``port_closed`` before its state
machine sees it, so a frame can be started in the cycle of the pulse or in
the cycle before, and its first word would then reach the port after the
connection is gone. Two measures keep such a frame. The raw ``port_closed``
blocks the output register from taking a first word in the cycle of the
pulse, and in the next cycle the link half cancels every frame whose first
word has not been taken. A cancelled frame goes back to the FIFO: the read
pointer returns to its first word, the frame pointer to its record, and the
words of the frame leave the output stages, except the last word of the
frame before it, which is still sent. The core's view of the read and frame
pointers advances only once a frame's first word is in the output register,
so the builder never writes over a frame that may still be cancelled. The
frame then waits for the next connection like any other frame in the FIFO.

A frame is sent again only in this one case, and it was never on the port
before. The choice follows what an SSP initiator's transport layer does with
a DATA frame that a closed connection did not carry: the frame is still
owed, so it goes out on the next connection to the same target, where the
target's transport layer receives it at its offset as if no close had come.
Ending the grant with an error instead would need a status for a partial
transfer, which the done entry does not have, and would make the host
repeat the whole grant for a close that SAS permits at any time between
frames.

A grant stays at the head of its port until its last frame has left the
FIFO. When the link layer closes a connection on its own, frames already in
the FIFO stay there, and the port opens again to their destination with its
credits at zero, so each goes out on a credit of the next connection. If that
OPEN is rejected, the link half drops every frame in the FIFO whose record it
can see. Only the head grant can have unfinished frames there, because a
grant retires only after its last frame has been taken, and it ends
OPEN_REJECTED. The port opens nothing until those frames are gone.

A grant that opens the port by the fast path does so before any of its
frames is known, so the port opens and then closes even when every frame of
the grant is discarded.


Errors and completion
---------------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Status
     - Outcome
   * - CONTEXT_INVALID, BAD_KIND, OFFSET_MISMATCH, LENGTH_ERROR
     - Found at the check stage. The context is unchanged, no frame is
       planned, and the done entry is posted at once.
   * - LINK_RESET at the check stage
     - The port's link half is in reset or has not finished its flush. The
       other checks pass first. As after any failed check, the context and
       its next offset are unchanged, and the done entry is posted at once.
   * - SGL_SHORT
     - The frame in which the SGL ends before the grant does is the short
       frame, also when the SGL ends exactly at the end of that frame. Its
       reads for the bytes that the SGL covers are issued, no frame after it
       is planned, and it is discarded. The frames before it are sent.
   * - HOST_ERROR
     - A beat with ``axi_rresp`` other than OKAY marks its frame. The grant
       fails when that frame is discarded, which is when it is the head
       grant's oldest frame and is buffered. The grant's later planned
       frames are discarded once buffered, and no further frame is planned.
   * - OPEN_REJECTED
     - The grant fails when the reject of an OPEN to its own destination is
       recorded. Its planned frames are discarded as they become buffered,
       no further frame is planned, and the next grant opens anew.
   * - LINK_RESET after the check
     - The link reset came while the grant was queued and unfinished.
       Frames not yet sent are discarded, reads in flight are drained and
       dropped, and no further frame is planned.

Once a grant has failed, the walker plans no further frame of it and ends it
with a frame of length 0 (see Walker). Reads already planned are issued and
complete, and their data are dropped. A discarded frame is not sent, and its
slot and tag are freed in the usual order. A grant that fails before the
walker has planned any frame of it, its seek included, issues no read. A
failed grant holds only its own port's slots, and the other ports keep their
turns. Release 1.0 issued every read of such a grant.

Counted from the cause at the ports, at most 8,192 payload bytes of a failed
grant are read by reads whose AR handshake comes after the cause. The cause
is the ``port_open_reject`` pulse that rejects the OPEN, the fall of
``link_rst_n``, or the handshake of an R beat whose response is not OKAY.
The bound is the port's eight slots of 1,024 bytes. Once the failure is
recorded the walker starts no frame of the grant, so a read after the cause
belongs to a frame that holds one of the port's slots at that time, the
frame being planned included. Between the cause and the recording, no frame
with a read after the cause can leave its slot. For a reject, no frame is
issued while the OPEN is pending, and an earlier discard would have recorded
HOST_ERROR first. For a link reset, the synchronizers take about 14 core
cycles, which is too short for a read, its data, the issue and the builder's
read of the slot. For a host error, the frames before the bad frame were
read before its beat, and the frames after it leave their slots after it
does. At most eight frames therefore read after the cause, and for a host
error fewer bytes, since the bad frame's bytes read before its beat do not
count.

A grant whose SGL does not reach its offset has no frame to read, so it takes
no tag or slot and ends SGL_SHORT through a single frame of length 0 that is
never sent. Every grant that passed the check keeps its advanced next offset,
whatever its status.

A grant's status is OPEN_REJECTED or LINK_RESET, whichever came first, if
either reached the grant before it finished. Otherwise it is the failure of
its first discarded frame in frame order (HOST_ERROR or SGL_SHORT), and
otherwise OK. An OPEN reject marks the head grant only when the rejected
destination is its own, and a link reset marks every unfinished grant of the
port, while a grant that has already finished keeps its status. A reject or
link reset therefore replaces an earlier HOST_ERROR or SGL_SHORT. A failed
grant finishes only after its planned frames have been discarded, which the
ports do not show, so a reject or link reset that comes between the bad beat
and the done entry can give either status.

A grant that passes the check retires from its grant queue into one of its
port's two finished entries, which hold its done entry. A failed grant
retires once its planned frames have been discarded, and its entry can be
posted at once. A successful grant retires once its last frame has been taken
out of the FIFO, but it finishes, and its entry is posted, only when the link
half reports that the frame's last word has moved on the port. Up to 67 of
the frame's 131 words can still be in the port buffer when its first word
goes out, because the FIFO holds 64, and a core reset stops the builder,
after which the link half ends the frame with an abort word. Until it
finishes, the grant is in flight and a core reset loses its entry. The link
half counts the frames that have ended, each once its last word has moved or
once it has been dropped after a rejected OPEN, and the count crosses to the
core as a 3-bit Gray code. A moved word is counted one link cycle late, so a
last word that moves at the first edge of a link reset, which the link layer
drops, is never counted, since the link half's own reset comes first. The
next grants of the port issue their frames meanwhile and never wait for the
entry.

A port with both finished entries full keeps its next finished grant at the
head of the grant queue. When several ports have an entry ready, the lowest
port is posted first, and the entries of a port are posted in order, so the
grants of a port complete in order. A descriptor that fails the check is
posted at once and may pass earlier grants of its port, and the order across
ports is free.


Clocks and crossings
--------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Setup / hold uncertainty
     - Logic
   * - core_clk
     - port ``core_clk``, adapter core PLL
     - 941 ps
     - 28.3 ps / 8 ps
     - everything not listed below
   * - fab_clk
     - port ``fab_clk``, core_clk divided by two outside, edges aligned
     - 1,882 ps
     - 56.5 ps / 8 ps
     - AHB-Lite protocol logic, staging registers, request handshake
   * - link_clk
     - port ``link_clk``, SAS PHY reference, asynchronous
     - 3,333 ps
     - 100 ps / 8 ps
     - link halves and their reset synchronizer
   * - scan_clk
     - ports ``core_clk``, ``fab_clk`` and ``link_clk`` together
     - 10 ns
     - 300 ps / 8 ps
     - every register, in shift mode only

In the ``func`` mode ``scan_en`` and ``test_mode`` are 0 by case analysis and
the three functional clocks exist. In the ``shift`` mode both are 1 and
scan_clk, defined on all three clock ports, is the only clock, so shifting
exercises all three trees.

Paths between core_clk and fab_clk are ordinary synchronous paths. The
register slave hands a request to the core as a level with a sequence bit,
together with the register offset, the write flag and the staging
registers. The core takes it when neither its busy flag nor its acknowledge
is set, and answers with an acknowledge level that echoes the sequence bit
and a 192-bit response, held until the request falls. There is no
synchronizer and no timing exception on these paths, and the widest of them,
the 192-bit response and the copy of the staging registers, has one core
period in the worst alignment of the two clocks. Every path between link_clk
and the other two clocks is a crossing, and every crossing goes through
``wde_sync``, two registers without reset in the receiving clock.

.. list-table:: Crossings of each port
   :header-rows: 1
   :widths: 34 14 52

   * - Signals
     - Direction
     - Scheme
   * - Frame words
     - core to link
     - Two-clock FIFO macro, 64 words. The write pointer crosses as a 7-bit
       Gray code, the read pointer back as another. The read pointer shows
       a frame's first word until that word is in the output register, and
       then moves two words on at one edge.
   * - Frame word counts and keeps
     - core to link
     - Four-entry register FIFO, each entry written at issue, before the
       3-bit Gray frame pointer that covers it crosses. The frame read
       pointer crosses back as a Gray code.
   * - Flush, OPEN and close requests
     - core to link
     - Levels, held until the link half answers. A core reset drops them
       at once.
   * - OPEN destination
     - core to link
     - 64 bits held stable by the core while the OPEN request is up. The
       link half copies it when it starts the OPEN, after the request has
       crossed, so it needs no synchronizer.
   * - Flush acknowledge, connected, OPEN acknowledge and OPEN rejected
     - link to core
     - Levels. The rejected level is set a cycle before the acknowledge
       rises, and both stay until the core drops its OPEN request.
   * - RRDY credits
     - link to core
     - The count of credits taken crosses as an 8-bit Gray code.
   * - Frames ended
     - link to core
     - The count of frames whose last word has moved on the port, or that
       were dropped after a rejected OPEN, crosses as a 3-bit Gray code.
   * - Link reset
     - link to core
     - ``link_rst_n`` is synchronized in link_clk, and that level crosses to
       the core.

The flush and OPEN exchanges are four-phase handshakes, so each level
changes only after the other side has seen the one before, except that a
core reset drops the core's levels at once and the flush after it answers
the link half. Every multi-bit
value crosses as a Gray code or is held stable for the whole time that its
qualifying level takes to cross. The two bits that change in the read
pointer's move of two reach the core within one core period, so a mixed
value lasts one core cycle and allows the builder one write. That write
lands in a word already read, since the builder was bounded by the earlier
pointer. The bits of one synchronizer can resolve a cycle apart, so the
core takes each report only in the state that expects it. A credit that
reaches the core before the accept of its connection is still counted for
that connection, because the link half counts credits only inside a
connection.

Every crossing path is bounded by ``set_max_delay -ignore_clock_latency`` of
941 ps with ``set_false_path -hold``. Clock groups are not used, and there is
no path between fab_clk and link_clk. The constraints contain no multicycle
or false path inside one clock.


Resets
------

Every register has a synchronous reset or none, since the ASAP7 scan flops
have no asynchronous reset. The pass-through stages, the staging registers,
the synchronizers and the SRAMs are not reset. The FIFO pointers are cleared
by the flush handshake and never by a reset, so a link half that is still
reading never sees them jump.

Flush
~~~~~

Each port comes out of every reset through a flush, which the scheduler
starts once its own reset has ended:

#. The scheduler waits until the acknowledge of any earlier flush has
   dropped, and then raises the flush request.
#. The link half starts no OPEN and no frame. It ends a frame in progress
   with an abort word, waits for the answer to an OPEN already requested,
   and, once its output register is empty, closes an open or just-accepted
   connection with ``port_close_req`` and waits for ``port_closed``.
#. Once the connection is idle and the output register is empty, the link
   half clears its read pointers, its RRDY count and its OPEN status, and
   raises the flush acknowledge.
#. The scheduler clears the builder's write pointers, waits one more cycle
   so that the cleared pointers reach the link half no later than the
   falling request, and drops the request. The link half drops the
   acknowledge, and the port runs.

The scheduler opens no connection on a port before its flush is complete.
After a link reset the link half takes no OPEN or close until this flush,
and the scheduler drops every request that it raised before it saw the reset
ahead of raising the flush request, so a stale OPEN never reaches a freshly
reset link half. A reset of either side during a flush restarts it, and the
port runs only after a flush in which both sides took part from the start.

Each domain alone
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Reset
     - Behaviour when asserted alone
   * - ``core_rst_n``
     - Synchronized by two core_clk registers. It clears all core state:
       locks, parks, the pending store's lists and valid bits, the refill,
       grant queues, tags, slots, burst queues, the R skid buffer, credits,
       connection copies, the done queue and the frame builders.
       ``desc_ready``, ``axi_arvalid`` and ``axi_rready`` are low from the
       first edge at which the synchronized reset is seen until the first
       edge after it is released. It is also the AXI ARESETn and the reset of
       the descriptor interface, so the host bridge drops its outstanding
       reads with it. A descriptor taken at the edge at which the reset is
       seen is dropped. A window request in flight is carried out again
       after the reset from the staging registers, which the core reset
       does not touch. The link halves are not reset. While the core is in
       reset they start no connection but one that the core requested
       before the reset, may finish frames that are whole in their FIFO,
       and end a frame whose words stop arriving with an abort word. After
       the reset every port is flushed. Context and SGE RAM contents are
       kept.
   * - ``ahb_hresetn``
     - The AHB-Lite HRESETn, asserted and released on fab_clk edges and
       used directly. It resets only the slave's protocol state. The
       staging registers have no reset, and the core captures a request's
       index, command and data when it accepts it, so a reset never changes
       a request already handed to the core. A request not yet taken by the
       core is dropped. The response is taken only with the matching
       sequence bit, which the reset clears. After the reset the data phase
       of every OKAY transfer is extended, with ``ahb_hreadyout`` low, until
       the core has no request in progress and its last response has been
       dropped, so a late response is never taken for the next access.
       SOURCE_HASH and the core traffic are not affected.
   * - ``link_rst_n``
     - Synchronized by two link_clk registers, and resets all eight link
       halves. It is also the reset of the link layer behind ``port_*``,
       which drops its connections, OPENs and frames with it. The core sees
       it through a further synchronizer, takes every connection as closed
       with its credit at zero, ends each queued, parked or stored grant with
       LINK_RESET (the store by its mark, see Pending grants) and
       discards the frames not yet sent, whose reads in flight complete and
       are dropped. A grant whose last frame was issued but has not ended on
       the port also ends with LINK_RESET. STATUS shows the ports in reset
       from then until their flush is complete, and a grant checked in that
       time ends with LINK_RESET. When the link reset ends, every port is
       flushed.

No port takes a transfer while the logic behind it is in reset. The first
cycle after a reset ends is an ordinary cycle, and a transfer offered in it
is accepted as at any other time.


Scan and clock gates
--------------------

The block has full scan, with 16 chains balanced within one register and
stitched by location after global placement. A chain that passes from one
clock tree to another does so once, through a lockup latch (``DLLx1``). No
chain ends on the first stage of a synchronizer or on a register that
launches a crossing, since a chain's last flop also drives ``scan_out``. The
scan ports stand in the RTL with ``scan_out`` tied low and are listed as
inserted.

``scan_en`` and ``test_mode`` are held by case analysis in both sign-off
modes, so only the slew limit binds them. Each gets a buffer tree of its
own after the clock tree: leaves of BUFx4f with up to 48 loads within 30 um,
branches of BUFx12f with a fanout of 8, and a repeater every 50 um. The tree
is kept from later timing repair, which had grown ``scan_en`` into chains of
x1 inverters that broke the slew limit. Release 2.0 doubled the leaves and
branches of release 1.0's trees (24 loads within 20 um, fanout 4), which
took ``scan_en`` from 1,441 buffers (221 um2, 129 ps of slew at SS) to 716
(90 um2, 211 to 217 ps), against the 320 ps limit.

Each frame builder has its own clock gate, enabled while the builder has
work and during reset and flush, and from release 2.0 most register groups
that load under one condition have gates of their own (see Gated clocks).
``test_mode`` drives every gate's test enable, so in the ``shift`` mode every
gated register is clocked. A gate drives at most 24 registers, and the
layout sizes it before the clock tree is built, from ``ICGx1`` for up to six
loads to ``ICGx3`` above twelve, and ``ICGx5`` for a memory clock pin.

From release 2.0 the chains follow the clock tree. They are stitched after
global placement gate net by gate net and by location within each, and
reordered by leaf net once the tree is built, before timing and hold repair,
so that neighbours in a chain mostly share a leaf and the shift paths need
little hold repair (release 1.0's chains, stitched by
location alone, took 6,960 hold cells in the shift mode). A chain passes to
another tree only where the balance of the 16 chains needs it, each time
through a lockup latch. A step from a gated leaf to an ungated one of the
same tree needs no latch, since both take the same edge within the tree's
skew, and is repaired for hold like any other shift path.

In the ``shift`` mode one clock drives all three trees, so the paths from
link_clk registers to core_clk registers, which the functional constraints
bound only for setup, are timed for hold. The link tree is about 50 ps
shorter than the core tree, so the flow repairs hold in the shift mode too,
after the functional hold repair. Between the tree and the routed layout the
slack of port-started shift paths moves by -28 to +25 ps, so hold is
repaired once more on the routed database, in each mode at FF with
extracted parasitics, for the ends under 3 ps alone.

Every hold repair may take the kit's delay cells ``HB1xp67`` to ``HB4xp67``
(LVT), which give about twice the delay of ``BUFx2`` for the same area at
FF (``HB4xp67`` 39 ps for 0.102 um2 against 13.5 ps for 0.073 um2). No
other repair may take them: allowed everywhere, placement and setup repair
used them for buffers and the routed setup slack at SS fell by about 40 ps.
At global route the stock repair is split into its setup half and its hold
half for that.


Throughput and tag sizing
-------------------------

Full rate is eight streams of 64 bits at 300 MHz, or 19.2 GB/s. A 1,024-byte
frame is 131 words, its 3 header words and 128 payload words, so the payload
rate is 19.2 x 128 / 131 = 18.76 GB/s. A 256-bit beat on every core cycle
carries 32 B x 1.0625 GHz = 34 GB/s, and the payload needs 55.2% of the
cycles. An unaligned 1,024-byte read takes 33 beats instead of 32, which
brings the share of cycles with a beat near 57%.

The host round trip is counted from the AR handshake to the handshake of the
last beat, so it includes the cycles in which ``axi_rready`` is low. A tag is
held from one cycle before the AR handshake of the frame's first read until
one cycle after the handshake of its last beat, and can be taken again in the
next cycle. Each use of a tag therefore lasts the round trip plus about three
cycles (2.8 ns), and the tags hold ``NUM_TAGS`` KB in flight:

.. list-table::
   :header-rows: 1

   * - ``NUM_TAGS``
     - Data in flight
     - Round trip covered at 18.76 GB/s
   * - 32
     - 32 KB
     - 1.744 us
   * - 24
     - 24 KB
     - 1.307 us

Each port needs 2.4 GB/s on its link, so about four frames of a port are in
flight at a 1.7 us round trip. Eight slots hold those four, the frame in
transmission and three more that are buffered or planned. Frames that split
into several reads need no more tags, only room in the burst queue.

The full-rate round-trip run sets the host to send the last beat of each read
1.3 us + 50 ns x (``NUM_TAGS`` - 24) after its AR handshake, that is 1.7 us
at 32 tags and 1.3 us at 24, with 1 KB-aligned buffers and SGEs of 4 KB or
more. Its host sends the beats of one read back to back, and the alignment
path takes them one a cycle while the port's builder leaves its read phase
unclaimed (see Write-data chain and port buffer access), which is so
whenever its FIFO holds 16 words or more.

Trial synthesis and tag count
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first full synthesis gave 93,381 cells, 23 of them macros, and 23,599
registers, with 13,446 um2 of standard cells without scan. The plan had
estimated 50,000 cells and 9,500 um2. A synthesis with ``NUM_TAGS`` = 24
gave 23,598 registers against 23,599 at 32. A tag is only a count,
because each frame's identity travels with its reads in its port's burst
queue, so the tag count cannot move the cell count. ``NUM_TAGS`` stays at 32,
since the two counts are the same within 0.01% and 32 tags cover the longer
round trip of 1.7 us.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan estimate
     - First full synthesis
     - Placement (place_5)
   * - Cells
     - 50,000
     - 93,381, 23 of them macros
     - 106,579 without taps, and the 23 macros
   * - Registers
     -
     - 23,599
     - 23,599, and 2 lockup latches
   * - Standard-cell area
     - 9,500 um2 with scan
     - 13,446 um2 without scan
     - 16,156 um2 with scan, without taps

This corrected size is the plan from here on: about 90,600 cells after
synthesis and about 123,500 standard cells once placed, routed and repaired,
in place of the first estimate of 50,000. The specification's ceiling of
100,000 cells applies to the synthesized count, which sign-off's size check
counts as 89,531 for route_8. The design is neither padded nor cut to meet the old
figure. Most of the cells follow from the registers. There are about 24,000
flops, and each has an inverter, because the ASAP7 scan flops have only an
inverted output. Most of them also have an enable multiplexer, because the
library has no flop with an enable. The placement adds about 2,300 port
buffers to the synthesized netlist. Synthesis could infer clock gates for
registers that share an enable, in place of their enable multiplexers, which
would cut cells and clock power without removing any function. That is an
area and power task after the first release.

Floorplan
---------

Size and outline
~~~~~~~~~~~~~~~~

The core area is the standard-cell area with scan flops plus the
29,132 um2 of macros, divided by the starting utilization of 52%, and the
outline is 3:2, wider than tall. The plan's estimate gave the first outline.
The layout was sized from a synthesis of the complete RTL made just before
the first full synthesis, and its sides were rounded to the row and site
grid.

.. list-table::
   :header-rows: 1

   * - Basis
     - Cells with scan
     - Cells and macros
     - Core at 52%
     - Core
   * - Plan estimate
     - 9,500 um2
     - 38,632 um2
     - 74,300 um2
     - 334 x 223 um at 3:2
   * - Layout (floorplan_1)
     - 14,564 um2
     - 43,697 um2
     - 84,032 um2
     - 877 rows of 0.27 um by 6,572 sites of 0.054 um, 354.888 x
       236.79 um, 84,034 um2, ratio 1.499
   * - Release 2.0, frozen RTL (pass_2)
     - 13,609.6 um2
     - 42,741.9 um2
     - 82,196 um2
     - 867 rows by 6,502 sites, 351.108 x 234.09 um, 82,191 um2, ratio
       1.500
   * - Pending store, frozen RTL (pass_7)
     - 20,772.9 um2
     - 49,905.2 um2
     - 95,971 um2
     - 928 rows by 6,994 sites, 377.676 x 250.56 um, 94,631 um2, ratio
       1.507, at 52.7%

With the pending store the die is 379.836 x 252.72 um (95,992 um2, ratio
1.503). A core at 52% of that synthesis would need a die of about 97,300 um2,
over the limit of 96,000 um2, so the core is the largest at about 3:2 that
the limit allows, and its starting utilization is 52.7%. Release 2.0's die
is 353.268 x 236.25 um (83,459 um2, ratio 1.495), from the synthesis of its
frozen RTL with the clock gates. The macros keep their
arrangement, placed by the floorplan script from the smaller outline.
Release 1.0's die is 357.048 x 238.95 um. Both cores are inset by 1.08 um on
every side. At release 1.0's floorplan (floorplan_1) the first full synthesis takes 14,699 um2 of
standard cells with its scan flops, and with the macros it fills the core to
52.2%, or 52.4% with the tap cells. After placement (place_5) the cells,
taps and macros fill 54.1%. Coordinates below are in the core, from its
south-west corner.

Data enters in the west and leaves in the east, and the pass-through crosses
from north to south in the middle third.

Port buffer bank
~~~~~~~~~~~~~~~~

The east part of the core holds the eight port buffers in two rows of four,
in back-to-back pairs. Columns 1 and 3 are placed R0, with their pins west,
and columns 2 and 4 are placed MY, with their pins east. The pins face three
channels.

.. list-table::
   :header-rows: 1

   * - Channel
     - Position
     - Faces
     - Ports
     - Contents
   * - A
     - west of column 1
     - column 1
     - 0, 1
     - frame builders, FIFOs and link halves of ports 0 and 1, copy A
   * - B
     - between columns 2 and 3
     - columns 2 and 3
     - 2 to 5
     - frame builders, FIFOs and link halves of ports 2 to 5, copy B
   * - C
     - at the east edge
     - column 4
     - 6, 7
     - frame builders, FIFOs and link halves of ports 6 and 7, copy C

The north row holds ports 0, 2, 4 and 6 from west to east, and the south row
ports 1, 3, 5 and 7. Each FIFO stands in its channel beside its buffer, with
its pins towards the buffer. Each channel is 20 um wide, and a 15 um row
channel separates the rows. The strips along the north and south edges take
the rest of the height. The sizes follow:

* bank width: 4 x 33.25 + 3 x 20 = 193 um,
* strips: (250.56 - 2 x 84 - 15) / 2 = 33.8 um each,
* west region: 377.676 - 193 = 184.7 um.

The row channel carries one 256-bit write bus and its 12 address, port and
valid wires on M4 and M6. It has 15 / 0.048 = 312 M4 tracks and
15 / 0.064 = 234 M6 tracks, 546 in all, so the 268 wires take about half.
Two copies loaded in parallel would have needed more than 512 of the 546.

West region
~~~~~~~~~~~

The four SGE RAMs stand along the north edge of the west region and the
three context RAMs near its south edge, each in pairs whose pins face a
shared 20 um channel. The AXI registers stand on the west edge between the
two rows of RAMs, and the tag tracker and alignment path at the east side of
the region, next to channel A. The context pipeline and walker lie between
the RAM rows, near the descriptor and AHB pins in the south-west.

Pass-through
~~~~~~~~~~~~

Stage 1 is placed in the north strip and stage 2 in the south strip, each in
an exclusive region of its own in the middle third (x from 125.9 to
251.8 um). Each region is 22 um deep from its edge, so the stages stay near
their pins in the deeper strips of the pending store's outline, and it must
hold its 288 registers. The 288 wires between them run on M5 and M7
over the bank, across the write data, which runs east on M4 and M6. Stage 1
to stage 2 is a core_clk path of about 210 um, and each end has 398 ps (see
Edge budgets).

Pins
~~~~

Pins are placed on M4 on the west and east edges and on M5 on the north and
south edges, both at a pitch of 48 nm. Edge lengths are those of the die.

.. list-table::
   :header-rows: 1

   * - Edge
     - Length
     - Tracks
     - Pins
     - Band
   * - West
     - 239.0 um
     - 4,978
     - 353 AXI
     - 69.1 to 189.9 um, between the two rows of west RAMs
   * - East
     - 239.0 um
     - 4,978
     - 1,128 port, ``link_clk``, ``link_rst_n``
     - eight bands of 141, one a port, four from 1.6 to 115.1 um and four
       from 124.1 to 237.4 um, and the link clock and reset at 116.6 to
       122.6 um, at the row channel
   * - North
     - 357.0 um
     - 7,438
     - 288 ``pt_in``, 34 test
     - ``pt_in`` in the middle third (2,479 tracks) at 123.4 to 233.6 um,
       ``scan_in``, ``scan_en`` and ``test_mode`` at 108.5 to 118.9 um, east
       of the SGE RAMs, and ``scan_out`` at 243.7 to 350.0 um
   * - South
     - 357.0 um
     - 7,438
     - 288 ``pt_out``, 130 descriptor, 98 AHB, ``core_clk``, ``fab_clk``,
       ``core_rst_n``
     - ``pt_out`` below ``pt_in``, the descriptor, AHB and reset pins at
       7.1 to 106.4 um, and the two clocks at 107.4 to 117.4 um

Each pass-through bit has its ``pt_in`` and ``pt_out`` pins at the same x,
in bit order from west to east, at a pitch of 8 tracks (0.384 um), so the
288 pins span 110 um of the 119 um third.

The busiest edge is the east, with 1,130 pins on 4,978 tracks. The north
half of the edge serves the north row and the south half the south row, so
from north to south the bands serve ports 0, 2, 4, 6, 1, 3, 5 and 7. Each
band is 27.6 um, and its 141 pins fit at every other track in 13.5 um.

Edge budgets
~~~~~~~~~~~~

What is left for the block is the period less the setup uncertainty and the
outside delay, for example 941 - 28.3 - 515 = 398 ps at each end of the
pass-through.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Input / output delay
     - Left for the block, in / out
   * - AXI4 read master
     - core_clk
     - 470 / 425 ps
     - 443 / 488 ps
   * - Descriptors
     - core_clk
     - 375 / 375 ps
     - 538 / 538 ps
   * - Pass-through
     - core_clk
     - 515 / 515 ps
     - 398 / 398 ps
   * - AHB-Lite
     - fab_clk
     - 940 / 850 ps
     - 886 / 976 ps
   * - Port streams
     - link_clk
     - 1,330 / 1,330 ps
     - 1,903 / 1,903 ps

Every output comes straight from a register. Every input is taken by its
interface's first register, except ``axi_arready`` and ``port_tx_ready``,
which reach the load enables of their channel's output registers through one
gate level next to the pins.

The budgets count from the mean clock arrival at the block's registers of
that clock, which is how sign-off applies them. Counted from an ideal clock,
the block's own insertion would be charged to every port. At 350 ps of
insertion a pass-through output would keep 398 - 350 = 48 ps for clock to
output, buffer and wire, against about 130 ps that these need at SS (a
clock-to-output near 70 ps and an output buffer and 20 um of wire near
60 ps, estimates from the library tables). Every input would need about the
insertion of added hold delay, which would spend most of the hold budget on
the 785 functional inputs alone. The chip therefore clocks the neighbouring
registers at this block's mean arrival, as the integration notes require.

What remains is the spread of the edge registers about the mean. An edge
register *d* ps after the mean leaves 398 - *d* ps on a pass-through output,
and an input needs about *d* + 8 ps plus the flop's hold of minimum delay
from pin to register at FF. An input buffer and the short wire give about
12 ps of that, and each further 12 ps costs one ``HB1xp67`` (0.058 um2). The
allowance is therefore set to 30 ps either side of the mean for every
register on a port path, in each domain, which is also the band that
sign-off holds port registers to on ASAP7. At +30 ps a pass-through output
keeps 368 ps for its 130 ps, and each input needs about three delay cells,
near 0.17 um2, or about 140 um2 for the 785 inputs. That share of the hold
budget (10% of the cell area, about 1,500 um2 at the first full synthesis
with scan) is reserved for inputs. The macro inputs get the rest, together
with the core-to-fab and shift paths.


Power plan
----------

The standard cells are fed by rails on M1 and M2 and narrow straps on M5 and
M6, and the main mesh is on M8 and M9, which carry no signal. The block's
supplies enter on its M9 straps, which are its supply pins. Over each macro
a macro grid joins the macro's M4 supply pins to the M5 straps of the core
grid, and the FIFO macros get M5 straps of their own at a 1.08 um pitch.
The grid as built for route_8:

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch of a VDD and VSS pair (um)
     - Joined to
   * - M1, M2
     - 0.018
     - rails on every row
     - M5
   * - M5
     - 0.12
     - 5.4
     - M6, and the macros' M4 pins
   * - M6
     - 0.288
     - 5.4
     - M7
   * - M7
     - 0.544
     - 10.8, under the M9 straps
     - M8
   * - M8
     - 1.6
     - 10.8, in the gaps between M6 pairs
     - M9
   * - M9
     - 1.6
     - 10.8, with a VDD strap over every FIFO column and at the east edge
     - block pins

The first grids had M7, M8 and M9 at a 21.6 um pitch. Their drop was worst
at the east FIFOs, which were fed along M6 from a VDD strap 16 to 21 um away,
and M6 and M7 carried three quarters of that drop (runs/route_8.rst). M7 is
a signal layer, and the denser straps take about 7% of its tracks.

.. list-table:: Macro power for the drop analysis
   :header-rows: 1

   * - Macro
     - Count
     - Each
     - Total
   * - ``fakeram7_256x256``
     - 8
     - 5.0 mW
     - 40 mW
   * - ``fakeram_256x64``
     - 7
     - 2.0 mW
     - 14 mW
   * - ``fakeregfile_64x64``
     - 8
     - 1.0 mW
     - 8 mW
   * - All
     - 23
     -
     - 62 mW

The logic is estimated near 100 mW at TT, so the block draws about 162 mW,
or 230 mA at 0.7 V, of which the bank's 40 mW of buffer power is 57 mA on
45,700 um2. The static drop on each rail is held to 2% of the supply, 14 mV,
at the workload's power. This is the block's share, measured from its M9
pins, and the adapter's grid above them has its own. Sign-off therefore
feeds each rail over its M9 pins, the straps that the adapter's grid joins,
and not at bump positions, which belong to the adapter's own plan. The 40 mW
of the bank is the densest load, so the mesh is not thinned over the bank.
Sign-off adds the macro powers of the table to each memory's own Liberty
power at the workload, so the memories count for more there than the 62 mW
assumed here.


Clock plan
----------

.. list-table::
   :header-rows: 1

   * - Tree
     - Root
     - Sinks
     - Targets
   * - core_clk
     - centre of the bank's west edge (x 162, y 118)
     - every core register, the SRAM clocks and the FIFO write clocks,
       many of them through clock gates
     - insertion at most 350 ps, skew at most 80 ps, macro pins included
   * - fab_clk
     - delayed at its root
     - AHB slave
     - insertion within 20 ps of the core tree's
   * - link_clk
     - east edge
     - the link halves in the bank's channels and the FIFO read clocks
     - insertion at most 350 ps, skew at most 80 ps

The SRAM and FIFO clock pins are taken off the macro tree and driven from the
register tree, so that they arrive ahead of the registers that feed them.
Every macro input has 50 ps of hold at every corner. A macro clocked 35 ps
early needs 50 + 8 - 35 = 23 ps of data delay, where a macro clocked 30 ps
late would need 88 ps, about three extra buffers on each of the roughly
3,200 live macro inputs. The register-to-macro paths have hundreds of
picoseconds of setup to give. The macro pins count in the 80 ps skew and the
350 ps insertion, so the lead and the spread of the registers share the
80 ps.

The plan first set the lead at 30 to 40 ps. The layouts give 52 ps ahead to
6 ps behind, pin by pin, and the band is restated as a lead of up to 55 ps,
with no pin more than 10 ps behind the registers that feed it, for these
slacks on route_8 (``make path-groups``):

.. list-table:: Memory paths of route_8, functional mode
   :header-rows: 1

   * - Path
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - register to memory
     - +72.8 at least
     - +3.1 at least, after hold repair
   * - memory to register
     - +217.8 at least
     - +132.0 at least

The hold repair covers the inputs of the memories that lead the least, and
the setup of every memory path keeps at least 72 ps, so neither side needs
the narrower band.

Registers on port paths keep within 30 ps of their domain's mean arrival
(see Edge budgets). Paths between core_clk and fab_clk are timed across two
trees, so their hold repair is reported as its own domain pair.

The trees are built as follows. The tree builder balances a sink's clock
tree path from its Liberty view against the registers, so the tree stage
reads copies of the three memory views with a 35 ps clock tree path on each
clock pin, and the memories come out ahead of their registers. The later
stages read the kit's views, whose timing arcs are the same. The tree uses
SLVT buffers from BUFx8 to BUFx24, a 50 ps slew aim and a skew bound of
30 ps, with no inverters. The fab tree is brought to the core tree's mean by
delay buffers after the fab_clk port, since its 283 registers alone give a
tree of about 123 ps. The clock gates are sized from ``ICGx1`` to ``ICGx3``,
because behind the x1 gate the 256-bit read registers of the builders came
out up to 40 ps later than the rest of the core tree once routed. On the
routed database, where the lead of the earliest memory pins and the spread
of the registers together pass 70 ps, those pins get a delay buffer of 20 to
30 ps each, never so many that a pin arrives after its domain's register
mean. The attempts that led here are recorded in the runs.

.. list-table:: Clock trees of route_8 (SS, routed parasitics, 5% late derate)
   :header-rows: 1

   * - Clock
     - Registers (ps)
     - Memory pins (ps)
     - Skew with the memories (ps)
   * - core_clk
     - 284.2 to 346.9, mean 301.5
     - 269.6 to 301.2, mean 285.8
     - 77.3
   * - fab_clk
     - 302.2 to 320.5, mean 304.4
     - none
     - 18.4
   * - link_clk
     - 227.3 to 260.5, mean 239.9
     - 200.9 to 229.5, mean 215.1
     - 59.6

The fab mean is 2.9 ps later than the core mean, within the 20 ps allowed.
The margins are thin: the core skew is 77.3 ps against 80 and the latest
core register 346.9 ps against 350. The tree changes by 10 to 30 ps with any
change of the placement (runs/route_8.rst), which is why the last correction
is made on the routed database.

Gated clocks
~~~~~~~~~~~~

Release 2.0 replaces the enable multiplexers of the wide register groups by
clock gates, with the function unchanged. A group is a set of registers that
load under one condition in one ``always_ff`` block. A gated group gets
``wde_clock_gate`` instances with its load condition on ``enable`` and
``test_mode`` on ``test_enable``, and its registers then load on every edge
of the gated clock. A gate drives at most 24 registers, so a wider group
gets one gate for each slice of up to 24 bits, all with the same enable.
The layout sizes a gate that drives registers to ``ICGx3`` (58 ps at SS with
24 loads and their wire, 54 ps of slew at TT against the 60 ps limit). A
group is gated when the multiplexers and feedback inverters that its gates
remove outweigh the gates (0.29 um2 for an ``ICGx3``, about two multiplexers
with their inverters) in area, or the clock-pin power that they save at the
workload outweighs their own (the baseline of release 1.1 in the runs).

The following keep their clock and their multiplexers:

- the synchronizer stages of ``wde_sync`` and the two pass-through stages,
  which load on every cycle;
- groups whose enable, with every term that it needs, has too little setup
  slack for the gate's lead (below).

Registers that launch a crossing may be gated, as the frame builders' Gray
pointers and frame records and the scheduler's OPEN destinations already
are, because their bound is set with ``-ignore_clock_latency``.

Each memory clock pin gets a gate in its wrapper, enabled by the macro's own
enable (``ce_in`` of the SRAMs, ``wen_in`` and ``ren_in`` for the two clocks
of the FIFO macro). The memories' Liberty views charge 1.345 pJ for every
clock edge whatever the enable, which is about 72 of the 73 mW of their
Liberty power in release 1.1. A memory clock pin is 25 fF, so the layout
sizes these gates up and adds a clock buffer where the pin's slew needs it,
and the tree stage carries the memories' lead on the gate's clock pin. The
FIFO's write clock is taken from core_clk through its own gate instead of
the frame builder's gate, so that no gate drives another.

Gates stand beside their registers, not at a cluster root. The placer puts a
gate among its loads, and the tree builder takes the gate's clock pin as a
sink of the register tree. Release 1.1's tree reached its leaf level at
about 250 ps at SS after seven levels, and the tree builder hung a subtree
below each large gate, so that its gates led their registers by 55 to
154 ps. Gates of at most 24 loads need no subtree, and their lead is about
one gate delay.

.. list-table:: Insertion budget of a gated leaf, core_clk at SS, 5% late derate
   :header-rows: 1

   * - Part
     - Budget (ps)
   * - root buffer and trunk, to the leaf level
     - up to 250
   * - ``ICGx3`` with 24 loads, or a leaf buffer
     - about 60
   * - leaf wire
     - up to 15
   * - memory pins, lead over their registers
     - up to 35 (aim)

The smaller outline shortens the trunk. The plan's aims are a latest sink of
at most 335 ps and a skew of at most 70 ps in each domain, memory pins
included, 15 ps and 10 ps inside the limits of 350 ps and 80 ps that
release 1.0 nearly used up (346.9 ps and 77.3 ps). The skew with the memory
pins is the registers' spread plus the memories' lead, so the aim is a
spread of 35 ps with a lead of up to 35 ps. The band that the specification
allows the memory pins stays at 55 ps ahead to 10 ps behind.

The gate latches its enable while its clock is low, and its clock pin sees
the edge earlier than its registers by its own lead. ``ENA`` also needs
about 52 ps of setup at SS, against 23 ps for a register's D pin, and the
multiplexer that leaves the path gave about 20 ps. An enable therefore has
the gate's lead plus about 9 ps less than the register path it replaces,
near 70 ps for a gate of 24 loads. A group is gated only where its enable,
with every term that it needs, kept at least 90 ps at SS in release 1.1 or
in the synthesis of release 2.0. The core's worst setup paths of release 1.1
(+23.2 ps into ``walker.work``, +29.0 ps from the core reset synchronizer
into the core register responses, +29.5 ps from ``desc_valid`` into the
intake) therefore keep their multiplexers.

A gate whose group has a synchronous reset, a flush or a clear has those
conditions in its enable, so that they act in every cycle that they are
asserted, and the first cycle after a reset ends is an ordinary load or hold.
The core reset synchronizer drives about a thousand loads and starts the
worst paths of release 1.1, so a group whose enable needs the reset term
is gated only where that term keeps the 90 ps, and the synchronizer is not
duplicated. The gate has no reset of its own. In the ``shift`` mode
``test_mode`` is 1 and every gate passes its clock, so every register shifts.

Removing a multiplexer also removes about 20 ps of hold delay from the short
paths into its group, most of them from input ports (the AHB write data and
the AXI read data). Such groups are still gated where the area saved exceeds
the hold cells that they then need, and those cells are counted in the hold
record with the input ends apart.

.. list-table:: Clock gates of release 2.0 by unit (synthesis of the frozen RTL)
   :header-rows: 1

   * - Unit
     - Gates
     - Groups that keep their multiplexers, and why
   * - Frame builders and link halves (8 ports)
     - 360
     - the frame records, pointers and read index, small or loaded through
       the builder's own gate
   * - Walker
     - 238
     - ``work`` and ``seek_target``, on release 1.1's worst core path; the
       engine's port and entry, loaded in every idle cycle
   * - Scheduler
     - 186
     - ``credit_used`` (enable -51 ps through the issue arbiter) and the
       entries' ``status`` (80 ps), below the 90 ps rule
   * - Prefetcher
     - 167
     - the AXI read address register, loaded whenever it is empty (97% of
       cycles at full rate)
   * - Alignment path and write copies
     - 169
     - small control fields loaded in nearly every cycle
   * - Register slave, core registers, done queue
     - 51
     - the core's response registers, at the end of the core reset
       synchronizer's worst path
   * - Context pipeline and intake
     - 33
     - the intake head, on the ``desc_valid`` input path

The 1,204 gates include the 31 memory gates and the frame builders' own
gates, which are sliced like the rest. 2,024 registers keep an enable
multiplexer, against 15,744 in release 1.1. Two enables were made fast
enough to gate by registering their state decode one cycle early, so that
the gates' enables start at registers: each port's stored walk loads from
one-hot copies of the walker's SIZE, EMIT and EMPTY states for that port,
and each header entry's offset advance is a register loaded with the old
decode's next value. Both equal the decode they replace in every cycle.

Four groups load under a narrower condition than their multiplexers did,
in cycles where the old content was never used: the alignment path's skid
register on an accepted beat instead of ``read_ready``, its beat and stage
registers only when their valid flag will be set, and the three write
copies only with ``valid_in``, where they loaded in every cycle. Their
valid flags are low in every cycle in which the content differs, so no
output changes.

The equivalence tool proves each netlist of release 2.0 against its own RTL.
Against release 1.1's RTL it cannot, because it compares the memories at
their pins and every memory clock pin now carries a gated clock, and because
the narrowed groups above hold other values in unused cycles. On the
frozen RTL, ``make equiv-previous`` ends NOT-EQUIVALENT in about a minute,
first at the FIFOs' clock pins, with 1,650 points that differ and the 40
registers of the two registered enables without a partner. The locked bench
and the mutants stand for the comparison.

On the routed layout every gate's ``ENA`` is timed at SS in the functional
mode with extracted parasitics, propagated clocks and the 5% derate
(``make gate-enables``). A negative slack fails the report, and a gate under
90 ps is listed. On pass_4, the closed layout of release 2.0, every one of
the 1,204 gates meets setup, and one is under 90 ps:

.. list-table:: Enable setup slack of the clock gates, pass_4 (SS)
   :header-rows: 1

   * - Slack (ps)
     - core_clk
     - fab_clk
     - link_clk
     - All
   * - below 0
     - 0
     - 0
     - 0
     - 0
   * - 0 to 90
     - 1
     - 0
     - 0
     - 1
   * - 90 to 120
     - 30
     - 0
     - 0
     - 30
   * - 120 to 150
     - 39
     - 0
     - 0
     - 39
   * - 150 to 200
     - 81
     - 0
     - 0
     - 81
   * - 200 to 300
     - 168
     - 0
     - 0
     - 168
   * - 300 and more
     - 764
     - 17
     - 104
     - 885

The scheduler's OPEN destination gates
(``scheduler.port[N].destination_gate``, three for each port) kept only
60.9 to 84.9 ps in synthesis. On pass_4 they keep 78.5 to 215.6 ps, with
their clock pins at 198.4 to 235.2 ps (pass_2: 107.8 to 209.8 ps).

One of them is an exception to the rule. ``scheduler.port[1].destination_gate``
copy 0 keeps 78.5 ps, from the port's issued-frame count. Its enable is the
destination decode of one cycle, and its clock pin sees the edge at 209.1
ps, about 100 ps before the core registers' mean of 308.7 ps, as every gate
of the tree does. The next
gates are port 0's destination gate (91.6 ps), port 1's other two (98.2 and
98.6 ps) and a walker tail gate (98.8 ps). The memory gates, which the rule
does not choose since every memory clock pin has one, keep 105.4 ps and
more (port 4's FIFO write gate, 88.5 ps on pass_2).

Release 2.1 has 1,316 gates. A grant into a port's queue comes either from
the check stage, which decides in the descriptor's first check cycle, or
from a park, whose round robin adds a few gates, so the enables of the
scheduler's destination gates, the walker's head gates and the parks' gates
start further back than in release 2.0, and their slack moves by 30 to 40 ps
with the placement. On pass_6 every gate meets setup, and 15 are under the
rule: 11 destination gates of ports 1, 3, 4, 5 and 7 (56.9 to 86.8 ps, most
from ``contexts.check_offset[19]``), two head gates of
``walker.grant_store[6]`` (81.8 and 86.5 ps), a gate of
``contexts.park[1]`` (85.4 ps) and a gate of the intake's skid register
(88.7 ps). On pass_5 the destination gates kept 94.6 ps and more, and two
head gates were under the rule (86.3 and 86.8 ps). All are stated
exceptions.

With the pending store there are 1,840 gates. The store's 768 entry gates
and the refill's 12 take their enables from registers, and none is under
the rule. On pass_7 every gate meets setup, and 28 are under the rule, most
behind the check decision (``contexts.check_offset`` and
``contexts.check_word``), the parks' round robin or the walker's grant
count: seven slices of parks 1, 4, 6 and 7 (53.8 to 86.9 ps), the three
context RAM gates (55.0, 55.6 and 76.7 ps), whose enable now also waits for
the check stage's decision to free the pipeline, six destination gates of
ports 3 to 7 (71.2 to 89.0 ps), eleven head and tail gates of the walker's
grant stores 3, 6 and 7 (76.2 to 89.5 ps) and port 4's FIFO write gate
(89.6 ps). All are stated exceptions.

Timing is flat
--------------

The block is implemented flat, as a single level with no hardened partition,
so the sign-off timing on the routed layout already covers every path of the
block. No separate flat timing run across a hierarchy is needed.


RTL freeze
----------

The RTL with the pending store is frozen at commit 26eeda4, and its outline
is 379.836 x 252.72 um (see Size and outline). It is release 2.1's RTL with
the pending store of Pending grants, added after the plan's review (design
review, Q1 to Q14), and nothing else. Release 2.0's RTL is frozen at commit
2c54bb5. It is release 1.1's RTL with
the clock gates of the Gated clocks section, and the outline at 52% of its
synthesis is 353.268 x 236.25 um (see Size and outline). An RTL change after
it needs a reason from a report, a review finding or a failing test, and is
recorded in the runs with its reason. Two changes followed the first full
layout of release 2.0 (pass_1), whose placed cell area missed the goal of
16,500 um2 by 507 um2: the walker's stored walks and the frame builders'
header offsets, 2,120 registers that had kept their multiplexers because
their enables missed the 90 ps rule, got enables that start at registers
(see Gated clocks and runs/pass_1.rst).

Release 1.0's RTL was frozen at commit 6acf341, the RTL of its first routed
layouts. One change followed, in the link half (``rtl/wde_port_link.sv``): a
frame started in the cycle of an unsolicited ``port_closed`` or in the cycle
before was lost while its grant ended OK, which the bench's close-race cases
of ``test=errors`` showed (runs/close_race.rst). The fix is described under
Connections above. Release 1.1 changed the walker, the prefetcher's slot
count output and the scheduler's failure output so that a failed grant gets
no further frame (see Walker and Errors and completion), as an ECO on
release 1.0's routed database (runs/failed_grant_1.rst and
runs/eco1_1.rst). Release 2.0 starts from release 1.1's RTL, with that
change in ``rtl/``. Coverage runs in CI from the first freeze on.


Closure
-------

The figures of this section are those of release 1.0 (route_9). The ECO of
release 1.1 added 85 cells and removed 24 in the walker's logic, moved and
resized none, and changed no clock sink, and its hold table, skew and
insertion differ from these by at most 0.3 ps (runs/eco1_1.rst).

Hold at every corner
~~~~~~~~~~~~~~~~~~~~

Hold is met in both modes at SS, TT and FF for every clock pair. The table
below is the output of ``make hold-table`` on route_9, the release layout.
Each corner is timed in a session of its own with its own extraction, and
each hold cell is counted under the pair of the worst hold path through it
at that corner. In the ``shift`` mode scan_clk reaches the registers through
the three trees, so its pairs are named by tree, with ``port`` for the scan
and interface ports. The hold cells on link-to-core paths, which the
``func`` mode does not time for hold, are counted there. A column counts the
endpoints between 0 and 10 ps of slack.

=====  ======  ===================  =========  ========  ===  =======  =====  ========
Mode   Corner  Pair                 Endpoints  Worst ps  < 0  0-10 ps  Cells  Area um2
=====  ======  ===================  =========  ========  ===  =======  =====  ========
func   SS      core_clk->core_clk       45832      25.2    0        0   9532     776.5
func   SS      fab_clk->fab_clk           598      19.6    0        0     96       7.6
func   SS      link_clk->link_clk        5697      30.7    0        0   2737     227.2
func   SS      core_clk->fab_clk          267      19.7    0        0      1       0.1
func   SS      fab_clk->core_clk          242     110.8    0        0    488      39.2
func   TT      core_clk->core_clk       45832      13.9    0        0   9362     763.5
func   TT      fab_clk->fab_clk           598       9.5    0        1     97       7.7
func   TT      link_clk->link_clk        5697      16.4    0        0   2737     227.2
func   TT      core_clk->fab_clk          267      14.9    0        0      0       0.0
func   TT      fab_clk->core_clk          242      62.6    0        0    658      52.3
func   FF      core_clk->core_clk       45832       3.1    0      212   9217     752.4
func   FF      fab_clk->fab_clk           598       5.6    0       14     94       7.4
func   FF      link_clk->link_clk        5697       9.0    0        2   2737     227.2
func   FF      core_clk->fab_clk          267      13.0    0        0      0       0.0
func   FF      fab_clk->core_clk          242      34.7    0        0    806      63.6
shift  SS      scan_clk core->core      45150      25.2    0        0   7275     581.6
shift  SS      scan_clk fab->fab          564      31.7    0        0      5       0.4
shift  SS      scan_clk link->link       4609      30.7    0        0   1222      99.5
shift  SS      scan_clk core->fab         266      19.7    0        0      0       0.0
shift  SS      scan_clk fab->core         242     110.8    0        0    488      39.2
shift  SS      scan_clk core->link        697      66.1    0        0      0       0.0
shift  SS      scan_clk link->core        177      54.0    0        0   1017      83.8
shift  SS      scan_clk port->core       1001      32.5    0        0   2260     195.2
shift  SS      scan_clk port->fab         283       9.2    0        1     91       7.2
shift  SS      scan_clk port->link        722      46.3    0        0     12       0.9
shift  SS      scan_clk core->port        380      76.7    0        0      0       0.0
shift  SS      scan_clk fab->port          34      79.9    0        0      1       0.1
shift  SS      scan_clk link->port       1090      61.7    0        0   1499     126.4
shift  TT      scan_clk core->core      45150      13.9    0        0   7105     568.5
shift  TT      scan_clk fab->fab          564      17.5    0        0      5       0.4
shift  TT      scan_clk link->link       4609      16.4    0        0   1222      99.5
shift  TT      scan_clk core->fab         266      14.9    0        0      0       0.0
shift  TT      scan_clk fab->core         242      62.6    0        0    658      52.3
shift  TT      scan_clk core->link        697      46.4    0        0      0       0.0
shift  TT      scan_clk link->core        177      34.6    0        0   1017      83.8
shift  TT      scan_clk port->core       1001      14.7    0        0   2260     195.2
shift  TT      scan_clk port->fab         283       9.8    0        1     91       7.2
shift  TT      scan_clk port->link        722      36.7    0        0     12       0.9
shift  TT      scan_clk core->port        380      46.2    0        0      0       0.0
shift  TT      scan_clk fab->port          34      45.8    0        0      1       0.1
shift  TT      scan_clk link->port       1090      30.8    0        0   1499     126.4
shift  FF      scan_clk core->core      45150       3.1    0      212   6960     557.4
shift  FF      scan_clk fab->fab          564       9.4    0        1      2       0.1
shift  FF      scan_clk link->link       4609       9.0    0        2   1221      99.4
shift  FF      scan_clk core->fab         266      13.0    0        0      0       0.0
shift  FF      scan_clk fab->core         242      34.7    0        0    806      63.6
shift  FF      scan_clk core->link        697      32.1    0        0      0       0.0
shift  FF      scan_clk link->core        177      15.1    0        0   1017      83.8
shift  FF      scan_clk port->core       1001       5.9    0        4   2260     195.2
shift  FF      scan_clk port->fab         283      11.7    0        0     91       7.2
shift  FF      scan_clk port->link        722      31.4    0        0     12       0.9
shift  FF      scan_clk core->port        380      31.0    0        0      0       0.0
shift  FF      scan_clk fab->port          34      25.0    0        0      1       0.1
shift  FF      scan_clk link->port       1090      11.6    0        0   1500     126.5
=====  ======  ===================  =========  ========  ===  =======  =====  ========

Hold cells take 1,134.3 um2 (13,870 cells), 6.55% of the 17,314.5 um2 of
standard cells in the netlist before hold repair, against the limit of 10%.
The 283 hold cells that repairs inserted before that netlist was saved are
counted with them and taken out of its area. 1,016 of the cells are on no
``func`` hold path and are counted in the ``shift`` mode, and none is on no
timed path.

The table's worst figures lie within 2.5 ps of the sign-off slack check
(``func`` +19.6, +9.5 and +3.1 ps at SS, TT and FF against +19.4, +11.6 and
+1.2 ps). At FF the difference is the extraction: with sign-off's own
parasitics the worst path gives +1.3 ps in the project's timer. At TT the
table is 2.1 ps more pessimistic on ``ahb_hwdata[16]`` to
``registers.hash_data[16]``, a difference whose cause was not found.


Verification
------------

The specification and the Python reference model (``model/wde_model.py``)
come before the RTL. The model gives the expected reads, frames and done
entries of the directed cases in ``tests/cases``, whose values are also
worked out by hand. The self-checking SystemVerilog testbench is written
from the interface document by someone other than the RTL's author, and it
predicts every read, frame and done entry from the rules given there. Its
runs are selected with ``+test=NAME`` and together stay under 15 s in
Verilator.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Content and pass condition
   * - ``test=workload``
     - Back-to-back 1,024-byte frames on all eight ports, one long grant a
       port, the link model ready and returning RRDY at once. Among them one
       64 KB grant on port 0 between short grants on the other ports. Prints
       ``FIGURE tx_gbytes_per_s``, which must be at least 19.2, and gives
       the activity for power.
   * - ``test=latency``
     - One descriptor to an idle port, stepped one core cycle at a time
       across a link period. Prints only ``FIGURE open_latency_cycles``,
       the smallest count, which must be at most 6.
   * - ``test=random_sgl``
     - Random SGLs, unaligned buffers and page-crossing SGEs, short frames
       from addresses such as 0x...04, reordering across AXI IDs and random
       stalls on ``axi_arready``, ``axi_rvalid`` and ``port_tx_ready``. The
       run ends with one frame of eight 64-byte SGEs on every port while
       ``axi_arready`` stays low for 0 to 15 cycles in turn after each
       address, so that read addresses wait in the block for many
       different times, and at least 24 of the 64 reads must have waited.
       A grant whose SGL holds no byte at its offset (a frame of length 0)
       then follows a queued grant in each of the two grant entries.
   * - ``test=registers``
     - The register map, word-only access, window reads and writes of
       contexts and SGEs, DONE pops, and the context hazards: a window write
       to a locked context, a window access in the same cycle as a
       descriptor for that context, and back-to-back descriptors for one
       context with gaps of 0 to 3 cycles, with and without a full grant
       queue.
   * - ``test=core_reset``
     - ``core_rst_n`` in mid-traffic with reads outstanding on every ID,
       open connections and an OPEN outstanding whose accept comes late,
       the host model reset by the same signal, then traffic to the same
       and another target and a descriptor in the first cycle after. Then
       41 core resets follow each other at gaps of 0 to 39 core cycles, so
       that one of them meets each port's flush as the link half
       acknowledges it, and every port must carry traffic as before.
   * - ``test=ahb_reset``
     - ``ahb_hresetn`` during a window write to a locked context and during
       a window read, then a write and a read in the first cycle after.
   * - ``test=link_reset``
     - ``link_rst_n`` in mid-frame with the link model reset by the same
       signal, then new grants on the port and transfers in the first cycle
       after. Port 5 then gets 150 ``port_rrdy`` pulses in one connection
       while its data are held, and must send exactly 127 frames, the
       credit limit, and wait.
   * - ``test=errors``
     - Every status, including a port whose target keeps rejecting OPEN
       while the other seven keep their full rate. Four cases follow in
       which the link model closes the connection on its own in the middle
       of a multi-frame grant, two cycles and one cycle before the cycle in
       which a frame's first word is on the port, in that cycle, and one
       cycle after it, each on a grant of its own. Every frame must arrive
       once, in order, inside a connection to its grant's destination, and
       each grant must end OK. These cases also run alone with
       ``+test=close_race``. The run ends with the failed-grant cases. They
       are a 48 KB grant whose OPEN is rejected late while ports 1 to 7 run
       at full rate, HOST_ERROR in frame 2 of a 48 KB grant beside the same
       traffic, and a link reset in the middle of 48 KB grants on every
       port. In two seek cases a grant 140 entries into its SGL fails by a
       reject and by a link reset while the walker seeks, and must issue no
       read. In these cases a failed grant must send no frame after its
       cause and end with one done entry in order, the next grant of its
       context must end OK, and ports 1 to 7 must keep 98% of their full
       rate beside the reject and the host error. Last, an OPEN reject is
       swept from 40 to 120 link cycles over an error beat in frame 0, and
       each grant must end with one done entry, HOST_ERROR or
       OPEN_REJECTED. In two more cases port 4 holds a second grant of the
       same context queued behind the one that fails, by a late reject and
       by a link reset while the done queue is full. Both grants must end in
       order, the queued grant OK after the reject and LINK_RESET after the
       reset, and the next grant of the context OK. The run prints ``FIGURE failed_read_bytes``, the
       largest count over the run's failed grants of payload bytes read
       after the cause, which must be at most 8,192. The failed-grant cases
       also run alone with ``+test=failed_grant``.
   * - ``test=first_burst``
     - First-burst descriptors, enabled and disabled, at offset 0 and not.
   * - ``test=round_trip``
     - Full rate at the built ``NUM_TAGS`` with the round trip of the
       Throughput section.

Two Murphi models, run by ``make model`` outside CI, check ownership, data,
order and deadlock at the smallest sizes at which requests collide. Their
last runs found no error and proved every liveness property, the port model
over 8.0 million states in 32 s and the pipeline model over 9.6 million
states in 205 s, with a second size of the pipeline model over 4.9 million
states in 107 s. Each counterexample that they gave on the way is a case in
the runs above.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Model
     - Size
     - Left out
   * - Port connection
     - One port with its core half, link half and link layer, two
       destinations, three grants of up to two frames, two credits, two
       frames in the FIFO, one core reset, one link reset and one close by
       the link layer
     - Frame data and timing. The flush is reduced to a level and an idle
       event, and the crossings to bounded queues.
   * - Context pipeline
     - Three contexts on two ports (two on port 0), next offsets modulo 3,
       lengths of 1 or 2, grant queues of one, a park a port, the pending
       store with its lists, marks and refill F0 to F3, four descriptors,
       one window access and one link reset, one rule per core cycle; or
       five descriptors and no window access. A port without credit is one
       whose retirement never fires.
     - The SGE window, the done queue, the AHB staging and its reset (held
       by ``test=ahb_reset`` alone since release 2.2), a second window
       access, core resets and a second link reset. Failed checks other
       than LINK_RESET are off.

.. list-table:: Counterexamples
   :header-rows: 1
   :widths: 8 64 28

   * - Case
     - Failing sequence before the rule that fixed it
     - Run
   * - P1
     - Core and link reset overlap, and the link half reports idle twice.
     - ``test=core_reset``, both orders
   * - P2
     - A link reset leaves an OPEN in the crossing, and the reset link half
       takes it for the next grant.
     - ``test=link_reset``, swept across the crossing
   * - P3
     - ``port_close_req`` rises as the link layer closes on its own.
     - ``test=errors``
   * - P4
     - A frame is offered after the link layer has decided to close.
     - ``test=errors``
   * - P5
     - A frame held over a close goes out before the new connection's
       first RRDY.
     - ``test=errors``
   * - P6
     - A reopen is rejected with frames held in the FIFO, and the port
       hangs.
     - ``test=errors``
   * - C1
     - A descriptor passes a window access that waits for the lock.
     - ``test=registers``
   * - C2
     - A write-back lands between a descriptor's read and its check and is
       missed.
     - ``test=registers``
   * - C3
     - One lock bit is released by the first of two descriptors for a
       context.
     - ``test=registers``
   * - C4
     - An AHB reset clears the sequence bit, and the next access takes the
       old response.
     - ``test=ahb_reset``
   * - C5
     - An AHB reset clears the staging registers of a waiting window
       write.
     - ``test=ahb_reset``
   * - C6
     - A fourth descriptor of one context holds the check stage while the
       third is refilled, the link reset is seen only in F3 with the list
       empty, and the held grant joins the store without a mark and ends
       OK (found on the plan before its review; the same as Q8).
     - extra bench ``test=pending_held_reset``

The models leave out the eight-way issue and the shared walker, frames in
progress at a close by the link layer, SGE window writes during a grant
(whose order is free), and more than one reset of each kind in a run.

Known weaknesses
~~~~~~~~~~~~~~~~

* A port without credit holds back descriptors for the other ports only
  for a descriptor stream beyond the interface's Descriptor stream rule:
  a passing descriptor whose context already has a grant in the pending
  store holds the check stage until that grant has moved on to the park.
  ``make port-stall-deep`` runs the extra bench's ``test=port_stall_deep``
  for streams within the rule and passes. ``make port-stall-beyond`` runs it
  with two descriptors a context on eight contexts and with 64 on one
  context, both beyond the rule, and fails as the rule says (a listed miss).
* The pending store's layout (pass_7) has thin margins: 208 um2 of cells
  under the goal of 23,000 um2, a die 8 um2 under its limit of 96,000 um2
  at a starting utilization of 52.7% rather than 52%, and the latest core
  and fab registers 3.5 and 2.4 ps under the 350 ps insertion limit, after
  the routed-database stage sized up the clock buffers of two late gated
  branches whose gates stand far from their registers.
* The full-rate run gives 19.166 GB/s at 25 tags against 19.2 GB/s, and
  passes at 24 and from 26 to 32 tags. At 25 tags each port has three reads
  in flight and one port in turn a fourth, as the AR round robin passes the
  25th tag on by one port each round trip. Three reads cover about 97% of a
  port's rate at the run's 1.35 us, so a port runs short until its first
  round with a fourth read has filled a slot ahead, and in the run the last
  ports get theirs inside the measured window.
* A reject or link reset that comes between a bad beat and the done entry
  gives either HOST_ERROR or the status of the reject or reset, and the
  ports do not show which one will be reported.
* A failed grant's done entry waits until the reads of its planned frames
  have returned and the frames are discarded, about one host round trip
  after the failure.
* A frame whose bytes are all in the SGL is discarded as the short frame when
  the SGL ends exactly at its end before the grant ends.
* On pass_6 the core skew is 73.1 ps (limit 80, aim 70) and the latest
  core register lies at 335.4 ps (limit 350, aim 335), hold at FF is
  +2.3 ps in both modes (a context memory data pin, which sign-off times
  about 4 ps worse than the flow), and the tree moves by 10 to 30 ps with
  any change of the placement (see Clock plan).
* The enables of the clock gates are not testable by scan. ``test_mode``
  holds every gate open in test, so a stuck enable changes no captured bit
  (review G7). The project has no capture mode or fault coverage target.
  The test enable stays on ``test_mode`` because the RTL is frozen with it
  there. Moving it to ``scan_en`` at scan insertion would change the test
  pin of every gate, the ``scan_en`` tree and the shift-mode timing of every
  gate after the freeze, and the netlist would then differ from the RTL in
  test mode. ``make gate-test-pins`` requires every gate's ``SE`` in the
  final netlist to be driven from the ``test_mode`` port through the
  buffers and inverters of that port's tree alone, with an even number of
  inversions, and lists any other load of the tree. On pass_4 all 1,204
  gates pass, through 7 to 13 buffers, and the tree has no other load
  (pass_2: 10 to 13).
* On release 2.1's RTL the sign-off mutant check (pass_6) caught 29 of 30
  and 18 of 20 with both benches. The survivors are the port buffer's read
  enable stuck at 1 in its memory enable (power only) and release 1.1's two
  scheduler mutants below. On pass_5's draw the scheduler's link-reset mark
  in port 0's grant entry 0 survived, which ``link_late``'s sweep on port 0
  now kills; the same mark in the other ports' entries is reached by no run
  but port 4's entry 1. The rest of this item describes release 2.0's draw.
* The locked bench lets 7 of the 50 mutants that the sign-off check draws
  through on the frozen RTL (27 of 30 and 16 of 20 caught, within the bars).
  A second testbench, ``wde_tb_extra`` (``[[extra_bench]]``), kills three
  of them and one more that a scratch copy found with its runs ``header``,
  ``resume`` and ``credit``, each case first seen to fail with its mutant
  (runs/extra_bench.rst): a header tag bit stuck at 0 that the locked
  bench's tags never set, a link half's gate enable stuck on (its count of
  started frames then runs in every link cycle, seen when a frame is held
  over a close), and the walker's walk enable without its EMPTY term. With
  it the check catches 28 of 30 and 17 of 20. At a release the bars are
  judged on the locked bench alone. Four of the rest change nothing at any
  port. A stuck-on read enable in a port buffer's gate clocks a memory whose
  read data the builder has already taken, and an inverted ``length_load``
  in a builder gate's enable adds or removes edges only where nothing
  behind the gate changes (power only). A stuck bit of a builder's read
  index matters only in cycles where the index register's gate is closed
  (equivalent), and the link half's RRDY count in the closing state is
  never read, since both credit counts restart at the next open. The two
  scheduler mutants below are release 1.1's. The extra bench's other runs
  hold rules at the ports:

  * ``window_hold`` needs a context read through the window to end its data
    phase within 5 fab cycles while port 0 has no credit and while the done
    queue is full.
  * ``port_stall`` needs ports 1 to 7 to send their 12 frames within
    6,500 ns, at 98% of the link rate, while port 0 has no credit.
  * ``core_reset_ok`` resets the core after a grant's OK done entry and in
    traffic, and fails any grant reported OK that did not send every frame.
  * ``window_order`` moves a descriptor one core cycle at a time across a
    window write of its context, over 40 points, and the context must then
    hold the window's next offset whether the descriptor ended OK or
    OFFSET_MISMATCH.
  * ``link_late`` resets the link during and just after the last frame of a
    3,000-byte grant, with the done queue free and full, and needs
    LINK_RESET where that frame was cut and OK where its last word had moved.
  * ``read_yield`` needs ``axi_rready`` high for every beat of four 1 KB
    reads sent back to back while the port's FIFO is full, on every port,
    and every frame whole when such a stream meets the start of a frame on
    ports 1, 4 and 7, from about 30 core cycles before its first word to 40
    after it.
  * ``port_stall_deep`` gives port 0, without credit, any number of 4 KB
    or 1 KB grants spread round robin over its contexts, ahead of three
    4 KB grants for each of contexts 1 to 7, and needs ports 1 to 7 to send
    their 12 frames at 98% of the link rate within 6,500 ns and two core
    cycles for each grant of port 0. ``port_stall_spread`` does the same
    with one 512-byte grant on each of N contexts of port 0, all to one
    destination, with DONE read as it goes, within 7,000 core cycles and
    four for each grant of port 0. The sign-off runs four grants on one
    context, 249 on 249 contexts and 240 spread, and ``make
    port-stall-deep`` runs 4:1, 249:249 and 8, 16, 64 and 240 spread.
  * ``pending_link_reset``, ``pending_core_reset``, ``pending_window`` and
    ``pending_hold`` hold 12 grants of port 0 (4 for the hold) in the
    pending store, each context with its own next offset and length. A
    link reset must end every one with LINK_RESET in order and leave the
    next grant of the last context OK at the next offset past its failed
    grant. After a core reset fresh grants must run with no stale grant
    seen. A window read of each waiting context must end within 5 fab
    cycles with its next offset past its grant. A fifth grant on one
    context must hold back later descriptors, as the interface's
    Descriptor stream rule says, until port 0 gets credit, and every
    grant must then end whole and in order.
  * ``pending_refill_append`` moves a descriptor of port 0 one core cycle
    at a time over 23 points around the refill of the port's only stored
    grant, and ``pending_refill_reset`` moves a link reset over 29 points
    across that refill in four series, with normal traffic after the flush.
    ``pending_held_reset`` resets the link while a fifth descriptor of one
    context is held, with the done queue free and full, and needs all five
    to end LINK_RESET in order. ``pending_refill_reset`` runs about 40 s in
    the simulator and is left out of the sign-off's list, which the
    sign-off command asks to keep short, so ``make pending-grants`` runs it
    with the other six.
* The project's hold record names the domain pair of a hold cell by the
  functional mode's worst path through it, so the 1,016 cells on shift-mode
  paths that the functional mode does not time for hold count there as on
  no timed path. The hold table (see Closure) counts them in the shift mode
  under their tree pair.
* The hold table's worst figures differ from the sign-off slack by up to
  2.5 ps. The 2.1 ps at TT on one AHB input path has no known cause.
* Two mutants of the sign-off mutant check survive the testbench on the
  release 1.0 RTL, and no test is known that can kill them. One removes the
  core reset from the builder clear of a port. The link half has then
  already flushed, and nothing reads the cleared pointers before the next
  flush clears them again. The other clears a grant entry's empty flag in
  every cycle of a grant's arrival, in the cycle in which the scheduler uses
  the flag or after the grant is done. A scratch build showed that the bench
  reaches each changed state and that a hash of every output is the same
  with and without the mutant. The second mutant also survives on release
  1.1, whose frames of length 0 that end failed grants reach the changed
  state with two grants queued (the queued-pair cases of ``test=errors``).
  With two grants queued the cleared flag is the head's, and the head's flag
  is read only in the cycle after it is set, in which the scheduler finishes
  the grant and sets its done flag, which blocks every later read until the
  entry is no longer the head. This rests on two rules that span the walker
  and the scheduler: each grant gets exactly one ending frame, and the
  scheduler's working entry moves to the next grant before the head retires.
  The sign-off command's proof of the mutant ends undecided at its time
  limit, so it stays counted as a survivor. The two mutants that the release 1.0 bench
  let through before, an inverted bit of a held read address and bit 5 of
  the link half's count of started frames, are killed by the cases of
  ``test=random_sgl`` and ``test=link_reset`` above.

Scripts and sign-off
~~~~~~~~~~~~~~~~~~~~

The project's own scripts cover the rest: a shift simulation through every
scan chain, a four-state simulation in which no control output is unknown
after reset, the clock skew and insertion of each domain with the macro pins
included, the hold-repair area of each domain pair with the TT hold result,
the hold of every mode, corner and clock pair, the SLVT share of the cells,
the starting utilization and outline ratio, the test enable and the enable
setup slack of every clock gate, the Liberty views against the flat
netlist, and the LEF abstract against the DEF and the GDS. Each of these scripts must be seen to fail once on a bad input
before its result is trusted. The sign-off command runs the testbench on the
RTL and the netlists, coverage, mutants, equivalence, crossings, timing in
both modes and the layout checks.

Zoukel-QSR interface
====================

This note gives what is seen at the ports and registers of ``qsr_top`` and of
its hardened slice ``qsr_slice``. It is written so that a testbench can be
built from it alone. Queue ``n`` (0 to 1023) lives in slice ``n mod 4`` at local
index ``n div 4``. Function ``f`` (0 to 63) owns queues ``16f`` to ``16f+15``,
which are local indices ``4f`` to ``4f+3`` in every slice.

Every port is sampled or driven at the rising edge of its clock. A transfer on
a valid and ready pair happens in a cycle where both are high.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``core_clk``
     - in
     - 1.0 GHz core clock, shifted at 100 MHz in ``shift`` mode
   * - ``core_rst_n``
     - in
     - core reset, active low, asynchronous assertion allowed, held at least 16 ``core_clk`` cycles
   * - ``apb_clk``
     - in
     - 250 MHz APB clock, asynchronous to ``core_clk``
   * - ``apb_rst_n``
     - in
     - APB reset, active low, held at least 16 ``apb_clk`` cycles

Each reset passes through a two-flop synchroniser into its own domain and acts
synchronously there. The synchronised core reset reaches the logic three
``core_clk`` cycles after ``core_rst_n`` falls (two synchroniser stages and one
distribution register) and is released three cycles after ``core_rst_n`` rises.
With ``test_mode`` high the two synchroniser stages are bypassed in both
domains, so each reset reaches its logic one cycle after its pin and is
released one cycle after it rises. In test mode ``core_rst_n`` alone also
clears the AXI master's counts of owed transfers and its offers (below).

A reset of the core alone returns every queue to RUN with a zero count, empties
every shadow and every record buffer, returns every function to IDLE, aborts a
command in flight (no further AXI request is issued), and clears the core
registers and the state of an MSI-X transfer in flight. The contents of the
context banks, descriptor stores, MSI-X table and staging buffer are not
cleared. While the core is in reset ``ctx*_req_ready``, ``ctx*_record_valid``,
``doorbell_ready``, ``completion_ready``, ``m_axi_bready`` and ``m_axi_rready``
are low, the AXI master makes no new offer, and an APB access to a core
register completes with ``apb_pslverr``. A write address, read address or W
beat offered before a reset of the core alone stays offered, unchanged, until
it is taken.

The AXI master keeps its count of owed write beats, read beats and write
responses through a reset of the core alone, so that the bus is never left
hanging. A burst whose address is taken during the reset or after it is owed
like the bursts granted before it. After the reset ends the master sends each
owed W beat other than the one still offered as a zero beat (``m_axi_wuser``
0x03C8EB67, the CRC-32C of 64 zero bytes), with ``m_axi_wlast`` on the last
beat of each burst, and accepts and drops the read beats still owed. These
counts and the offers are cleared only while both resets are asserted, as at
power-up.

A reset of the APB domain alone clears the APB registers, ends the APB side of
the crossing, and raises no error in the core. A core-register access in
flight when ``apb_rst_n`` falls is completed or dropped inside the core (a
write may or may not take effect) and its response is discarded. While the APB
domain is in reset ``apb_pready`` is low, and an access offered then is
answered once the reset ends. The APB logic answers an access whose setup
phase it did not see (one offered during the reset, one set up in the first
two ``apb_clk`` cycles after ``apb_rst_n`` rises with ``test_mode`` low, or
one held in its access phase through the reset) as follows. A read returns its register as usual. A
write ends with ``apb_pslverr`` and has no effect, because the core may
already have taken it before the reset, so a write held through a reset
takes effect at most once.

The first cycle after a reset ends is an ordinary cycle: a context request or
APB access in it is accepted if the ready rule below allows it.

Context port
------------

There is one context port for each slice, ``ctxN_*`` at the top (N = 0 to 3)
and ``ctx_*`` at the slice. Requests go in order and responses come back in
order.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``ctxN_req_valid``
     - in
     - request valid
   * - ``ctxN_req_ready``
     - out
     - registered; low in every cycle whose bank slot the save or restore stream has reserved, and in reset
   * - ``ctxN_req_op[2:0]``
     - in
     - operation, see below
   * - ``ctxN_req_queue[7:0]``
     - in
     - local queue index
   * - ``ctxN_req_data[127:0]``
     - in
     - write data (context, or a handle in bits 63:0)
   * - ``ctxN_rsp_valid``
     - out
     - response valid, exactly 5 cycles after the request was accepted
   * - ``ctxN_rsp_status[1:0]``
     - out
     - 0 OK, 1 STOPPED, 2 BUSY, 3 ERROR
   * - ``ctxN_rsp_data[127:0]``
     - out
     - read data, zero for other operations
   * - ``ctxN_record_valid``
     - out
     - record to the queue engine valid
   * - ``ctxN_record_ready``
     - in
     - the queue engine takes the record
   * - ``ctxN_record_kind``
     - out
     - 0 doorbell, 1 completion
   * - ``ctxN_record_queue[7:0]``
     - out
     - local queue index of the record
   * - ``ctxN_record_data[31:0]``
     - out
     - the record as received on ``doorbell_data`` or ``completion_data``

A request transferred in cycle ``t`` (``ctxN_req_valid`` and
``ctxN_req_ready`` both high) has ``ctxN_rsp_valid`` high in cycle ``t+5``, for
every operation, with no stall after acceptance.
``ctxN_rsp_valid`` is high in no other cycle. The port accepts one request a
cycle, so a full-rate stream of requests gives a full-rate stream of responses.

.. list-table:: Operations
   :header-rows: 1

   * - op
     - name
     - effect and status
   * - 0
     - READ_CONTEXT
     - returns the 128-bit context; OK in every run state
   * - 1
     - WRITE_CONTEXT
     - writes the context; STOPPED (and dropped) if the queue is STOPPED
   * - 2
     - WRITE_RETIRE
     - writes the context and retires one delivered record (count minus one); STOPPED if the queue is STOPPED; otherwise ERROR (and dropped) if the count is zero
   * - 3
     - WRITE_ISSUE
     - writes the handle in ``req_data[63:0]`` and issues one DMA (count plus one); STOPPED if the queue is STOPPED; BUSY (and dropped) if the count is 48 or more
   * - 4
     - READ_HANDLE
     - returns the handle in ``rsp_data[63:0]``; OK in every run state
   * - 5 to 7
     - reserved
     - ERROR, no effect

Status is decided from the state that all earlier accepted requests, records
and completions have left, so back-to-back requests to one queue behave as if
they were far apart. A read in the cycle after a write of the same queue
returns the written data. A write and a read of one queue in one cycle cannot
happen, because the port takes one request a cycle.

The save and restore streams use bank slots that they reserve three cycles
ahead. In a cycle whose slot is reserved ``ctxN_req_ready`` is low. An accepted
request never meets the stream, so its latency stays 5 cycles. A slot covers
both the context bank and the descriptor store of the slice. The stream takes
the slots it needs for its rate (during a device save about two in three) and
the port keeps the rest. A read of a queue whose function is being restored
returns the old or the new context, and the order is free.

Records
-------

Doorbells and completions enter at the top and are routed to the slice of
their queue. The top captures valid, queue and data of each kind in a port
register in every cycle and decides the transfer from the captured values and
the ready bit that it drove in that cycle. A record taken in cycle ``t`` is
written in cycle ``t+1`` into a buffer of three entries for its slice and
kind, and is offered to the slice from cycle ``t+2``. A record for a RUN queue
of an otherwise idle slice appears on ``ctxN_record_valid`` in cycle ``t+5``
at the earliest.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``doorbell_valid``
     - in
     - doorbell offered
   * - ``doorbell_ready[3:0]``
     - out
     - registered; bit ``s`` is high when slice ``s`` has room for a doorbell (rule below)
   * - ``doorbell_queue[9:0]``
     - in
     - global queue number
   * - ``doorbell_data[31:0]``
     - in
     - doorbell record
   * - ``completion_valid``
     - in
     - completion offered
   * - ``completion_ready[3:0]``
     - out
     - registered; bit ``s`` is high when slice ``s`` has room for a completion (rule below)
   * - ``completion_queue[9:0]``
     - in
     - global queue number
   * - ``completion_data[31:0]``
     - in
     - completion record

A doorbell transfers in a cycle where ``doorbell_valid`` and
``doorbell_ready[doorbell_queue[1:0]]`` are both high. While the offer is not
taken the sender may change it, so a doorbell for another slice can pass one
that waits. A blocked slice therefore never stalls another. Completions work
alike. A doorbell and a completion of one queue in one cycle are both taken
(each on its own ready).

A record taken in cycle ``t`` enters its buffer only at the end of cycle
``t+1``, so each ready bit keeps an entry for a record that may still be in
the port register. Bit ``s`` is high in cycle ``t+1`` when, at the end of
cycle ``t``, the buffer of slice ``s`` holds no record or one, or holds two
and the bit is low in cycle ``t``. With three records, and in reset, it is
low. The buffer thus never overflows, and a record that was taken is never
lost or delivered twice. While the slice takes each record as it is offered,
the buffer holds at most one and records of that kind can be taken in every
cycle. The slice holds up to two more records of each kind in its own input
buffer, so a slice whose shadow takes none lets five records of that kind
through before its bit stays low.

A slice handles at most one record a cycle, and at most one record of each
kind and one record of each function in any two cycles. It reaches that
rate whenever it can: with no command under way and no context request in
the slice, while records of both kinds wait for queues of different
functions, it handles one record every cycle, taking the two kinds in turn.

Every queue has a run state (RUN, STOPPING or STOPPED) and a 6-bit count of
open work. Arrival of a completion at its slice removes one DMA from the
count. Delivery of any record to the queue engine adds one. A WRITE_RETIRE
removes one and a WRITE_ISSUE adds one. The queue engine must retire every
delivered record with exactly one WRITE_RETIRE.

A record counts as delivered in the cycle the slice commits it to the
two-entry output queue in front of ``ctxN_record_*``, not at the transfer to
the engine. The count includes it from then on, so a queue with a record in
that output queue is never STOPPED. The limit of 32 below is checked at the
commit, and a record can therefore reach the engine after later issues have
raised the count further.

A record that reaches its slice is handled by the run state of its queue:

* RUN: the record is delivered on ``ctxN_record_*``. While the function of the
  queue is replaying (below) the record goes to the shadow instead, behind the
  records that wait there.
* STOPPING: the record goes to the shadow while it has a free entry. If the
  shadow is full and holds a record of the same queue, the oldest such record
  is delivered to the queue engine and the new one takes its entry. If the
  shadow is full and holds no record of that queue, the record is delivered.
* STOPPED: a doorbell goes to the shadow, and waits in the slice's input
  buffer while the shadow has no free entry. A completion finds a zero count, which is a
  protocol error: it is dropped and counted in ``PROTOCOL_ERRORS``.

A completion for a queue whose count is zero is a protocol error in every run
state. A doorbell and every record replayed from the shadow is delivered only
while the count of its queue is below 32. A record that must wait for this
waits in the slice's input buffer (or at the head of the replay). Issues keep their
limit of 48, so the count never exceeds 48 and never wraps.

Records of one queue and kind reach the queue engine in the order in which
they reached the slice. The order between a doorbell and a completion of one
queue is free, and so is the order between queues. A record that waits blocks
only later records of its own kind in its own slice.

A doorbell that ejects a record needs the count below 32 and waits otherwise.
A completion ejects in any case, because its own DMA leaves the count in the
same step. While a function replays, a record of one of its queues that finds
the shadow full is handled as for a STOPPING queue.

A queue goes from STOPPING to STOPPED when its count, after every change in
the same cycle, is zero, and no write of that queue has been accepted and not
yet committed. All count changes of one cycle add, so an issue and a
completion of one queue in one cycle leave the count unchanged.

Shadow
------

Each slice has a shadow of ``SHADOW_DEPTH`` entries (16 in this build). An
entry holds the local queue, the kind and the 32-bit record, and is marked
saved or unsaved and from the image or not. The shadow raises its almost-full
status when ``SHADOW_DEPTH - 8`` or more entries are in use, which sets
``IRQ_STATUS.SHADOW_ALMOST_FULL`` for its slice.

Entries can be reserved by a restore. A reserved entry is not free for a
record that arrives. A restore writes its records into reserved entries.

Commands
--------

Software writes ``CMD`` over APB. The sequencer runs one command at a time. A
write to ``CMD`` while ``STATUS.BUSY`` is high completes with ``apb_pslverr``
and is ignored. Every command ends by setting ``STATUS.DONE`` (and
``STATUS.ERROR`` with an error code if it failed) and ``IRQ_STATUS.CMD_DONE``.

Each function has a state: IDLE (its queues run), STOPPING, STOPPED (all its
queues STOPPED), SAVED (an image was written and its records marked saved).

.. list-table:: Commands
   :header-rows: 1

   * - code
     - name
     - effect
   * - 1
     - STOP
     - function IDLE: sets every RUN queue of the function to STOPPING; ends when all 16
       queues are STOPPED. The function becomes STOPPED.
   * - 2
     - SAVE
     - function STOPPED or SAVED: writes the function image to ``IMAGE_ADDR``.
       Every record of the function in the shadow when the SAVE starts is in
       the image and is marked saved. The function becomes SAVED. A SAVE that
       ends with an error leaves the function STOPPED, so DISCARD is refused
       with BAD_STATE until a later SAVE ends without error and marks the
       records again.
   * - 3
     - DISCARD
     - function SAVED: drops its saved records. Refused with error
       RECORD_AFTER_SAVE and no change if a record of the function reached a
       shadow after the SAVE, or a doorbell of the function waits in a record
       buffer or in the doorbell port register. The function becomes STOPPED.
   * - 4
     - RESUME
     - function STOPPED or SAVED: its queues become RUN and its records in
       the shadow, saved or not, are replayed in arrival order within each
       kind, before any new record of the same queue and kind. The function becomes IDLE.
   * - 5
     - RESTORE
     - function STOPPED: reads the function image from ``IMAGE_ADDR``, checks
       every beat's CRC, the header and the free shadow entries of each slice,
       and only then writes contexts, handles, records and MSI-X vectors into
       the command's function. The function field of the header is not
       checked, and each record moves to the queue of the command's function
       with the same place in the function. A header with a wrong magic or
       kind, a set bit outside the defined fields, a record count above 48 or
       a beat count that does not match the layout ends the restore with
       HEADER. A slice with more records than free entries ends it with
       NO_ROOM. A refused restore has no side effect. Queues stay STOPPED. Records of
       the function must not reach the device until RESUME: a record that
       arrives during a restore is kept, takes its place in the shadow
       before the restored records, and may take room that a retry needs.
   * - 9
     - DEVICE_SAVE
     - every function STOPPED or SAVED: writes the device image, marks every
       record saved, and makes every function SAVED. A DEVICE_SAVE that ends
       with an error leaves every function STOPPED.
   * - 12
     - DEVICE_RESTORE
     - every function STOPPED and every shadow empty: reads the device image
       and writes it as it arrives. The header is checked as for RESTORE, and
       an image with more records for a slice than ``SHADOW_DEPTH`` is refused
       with NO_ROOM and no side effect. If a beat fails its CRC or the AXI bus
       answers with an error, the restore stops, every record written from
       the image is removed, every function stays STOPPED and ``STATUS.ERROR``
       is set. Records that arrived during the restore are kept.

A command that is not allowed in the present state ends at once with error
BAD_STATE and changes nothing. A save cut by a core reset can leave an image
whose every beat passes its CRC, so software must restore only an image whose
SAVE or DEVICE_SAVE ended without error. Error codes are 1 BAD_STATE, 2 CRC, 3 AXI,
4 HEADER, 5 NO_ROOM, 6 RECORD_AFTER_SAVE.

Image layout
------------

An image is a sequence of 64-byte beats at ``IMAGE_ADDR + 64 i``.
``IMAGE_ADDR`` must be 64-byte aligned. Bit ``8k+j`` of a beat is bit ``j`` of
byte ``k`` in host memory.

.. list-table:: Header beat
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - magic 0x51535249
   * - 35:32
     - kind: 1 function, 2 device
   * - 47:40
     - function (function image), zero for a device image
   * - 55:48
     - ``SHADOW_DEPTH`` of the device that wrote it
   * - 71:64, 79:72, 87:80, 95:88
     - record count of slice 0, 1, 2 and 3
   * - 111:96
     - number of beats in the image, header included
   * - other
     - zero

A record beat holds up to 12 records. Record ``k`` of the beat is in bits
``41k+40`` to ``41k``: the kind in bit 40, the local queue in bits 39:32 and
the record in bits 31:0. Records are in arrival order, and unused bits are
zero. A slice with ``n`` records has ``ceil(n/12)`` record beats.

A context beat holds four contexts, context ``j`` in bits ``128j+127`` to
``128j``. A handle beat holds eight handles, handle ``j`` in bits ``64j+63``
to ``64j``. A state byte is the run state in bits 7:6 (0 RUN, 1 STOPPING,
2 STOPPED) and the count in bits 5:0. An MSI-X beat holds four vectors, vector
``j`` in bits ``128j+127`` to ``128j``.

Function image of function ``f``, in order:

#. header
#. the record beats of slice 0, 1, 2 and 3
#. the context beats of slices 0 to 3 (local queues ``4f`` to ``4f+3``)
#. the handle and state beats of slices 0 to 3: handles of ``4f`` to ``4f+3``
   in bits 255:0, their state bytes in bits 287:256
#. the MSI-X beat with vectors ``4f`` to ``4f+3``

It has 10 beats plus the record beats, 26 at most at depth 48.

Device image, in order:

#. header
#. the record beats of slice 0, 1, 2 and 3
#. the body, in groups of slots: 64 groups of five (slice 0, 1, 2, 3, MSI-X),
   then 36 groups of four (slice 0, 1, 2, 3)

Each slot takes the next beat of its source. A slice gives 100 beats: for each
group ``g`` of eight queues (0 to 31), the context beat of queues ``8g`` to
``8g+3``, the context beat of ``8g+4`` to ``8g+7`` and the handle beat of
``8g`` to ``8g+7``, then four state beats (state byte of queue ``64b+i`` in
bits ``8i+7`` to ``8i`` of state beat ``b``). MSI-X gives 64 beats, beat ``m``
holding vectors ``4m`` to ``4m+3``. The device image has 465 beats plus the
record beats, 473 at most at depth 16 (477 at 32, 481 at 48).

A restore ignores the state bytes and leaves every restored queue STOPPED
with a zero count. Restored records are unsaved and keep their image order.

Host bus
--------

The AXI4 master has 512-bit data and 4-bit ids (always 0). With one id in use every response is the master's own, and the master counts the beats of each read burst from the length it issued, so it reads neither ``m_axi_bid``, ``m_axi_rid`` nor ``m_axi_rlast``; the low six bits of ``m_axi_awaddr`` and ``m_axi_araddr`` are always 0. Every burst is
INCR with 64-byte beats and does not cross a 4 KB boundary, so it has at most
64 beats. Every write beat is full. ``m_axi_wuser[31:0]`` carries the CRC-32C
of the beat's 64 bytes, and on restore ``m_axi_ruser[31:0]`` must carry the
CRC-32C of the returned beat. CRC-32C is the Castagnoli CRC (reflected
polynomial 0x82F63B78, initial value 0xFFFFFFFF, final XOR 0xFFFFFFFF) of the
64 bytes in address order. A write response or read response other than OKAY
ends the command with error AXI. From the fifth cycle after an error
response on a save, the master offers no new write address, and every write
beat it sends is zero (``m_axi_wuser`` 0x03C8EB67, the CRC-32C of 64 zero
bytes) until the bursts already granted are complete. An address offered
before then stays offered until it is taken, as AXI requires.

.. list-table::
   :header-rows: 1

   * - channel
     - ports
   * - write address
     - ``m_axi_awvalid``, ``m_axi_awready``, ``m_axi_awid[3:0]``, ``m_axi_awaddr[63:0]``, ``m_axi_awlen[7:0]``
   * - write data
     - ``m_axi_wvalid``, ``m_axi_wready``, ``m_axi_wdata[511:0]``, ``m_axi_wlast``, ``m_axi_wuser[31:0]``
   * - write response
     - ``m_axi_bvalid``, ``m_axi_bready``, ``m_axi_bid[3:0]``, ``m_axi_bresp[1:0]``
   * - read address
     - ``m_axi_arvalid``, ``m_axi_arready``, ``m_axi_arid[3:0]``, ``m_axi_araddr[63:0]``, ``m_axi_arlen[7:0]``
   * - read data
     - ``m_axi_rvalid``, ``m_axi_rready``, ``m_axi_rid[3:0]``, ``m_axi_rdata[511:0]``, ``m_axi_rresp[1:0]``, ``m_axi_rlast``, ``m_axi_ruser[31:0]``

Every output of the master leaves a register, and ``m_axi_bvalid``,
``m_axi_bresp``, ``m_axi_rvalid``, ``m_axi_rresp``, ``m_axi_rdata`` and
``m_axi_ruser`` are captured before use. A ready input steers only the
output register of its channel:

* An address is loaded only into an empty address register, so
  ``m_axi_awvalid`` is low for at least one cycle after each write address
  transfer before the next address is offered. Read addresses work alike.
* Behind the W output register a skid register holds at most one more beat.
  While ``m_axi_wready`` is high the master can send a beat in every cycle. A
  beat offered while ``m_axi_wready`` is low stays on ``m_axi_wdata``,
  ``m_axi_wuser`` and ``m_axi_wlast`` unchanged until it is taken, and the
  next beat, if one is ready, follows in the cycle after.

``awsize`` is 6 and ``awburst`` is INCR for every burst, and the same for
reads, so these are not ports. A device save issues the write address of each
burst before its data and streams W beats back to back while ``m_axi_wready``
is high. It takes under 500 ``core_clk`` cycles from the first ``core_clk``
cycle of the ``CMD`` write's access phase (``apb_penable`` high) to the last W
transfer, with ``m_axi_wready`` and ``m_axi_awready`` held high.

APB registers
-------------

The APB slave follows AMBA APB3 with wait states. Addresses are byte
addresses of 32-bit registers, and bits 1:0 are ignored. A read of an unmapped
address returns zero with ``apb_pslverr``, and a write to one is ignored with
``apb_pslverr``. A write to a read-only register is ignored without an error,
and a read of ``CMD`` returns zero. Registers marked core live in the core domain: an access to
them takes several ``apb_clk`` cycles through the crossing and completes with
``apb_pslverr`` while the core is in reset. ``apb_irq`` is high while any bit
of ``IRQ_STATUS`` is set whose bit in ``IRQ_ENABLE`` is set. Bits that a
register does not define read as zero and ignore writes (``IRQ_ENABLE`` bits
3:2 and 31:8, ``MSIX_INDEX`` bits 31:8).

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - APB3 select, enable and direction
   * - ``apb_paddr[15:0]``
     - in
     - byte address
   * - ``apb_pwdata[31:0]``
     - in
     - write data
   * - ``apb_prdata[31:0]``
     - out
     - read data
   * - ``apb_pready``
     - out
     - ends the access; low while the APB domain is in reset
   * - ``apb_pslverr``
     - out
     - error response, with ``apb_pready``
   * - ``apb_irq``
     - out
     - interrupt, in the ``apb_clk`` domain

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - domain
     - description
   * - 0x000
     - ID
     - RO
     - APB
     - 0x51535201
   * - 0x004
     - CONFIG
     - RO
     - APB
     - bits 7:0 ``SHADOW_DEPTH``, bits 11:8 slices (4), bits 23:16 functions (64)
   * - 0x008
     - SCRATCH
     - RW
     - APB
     - no effect
   * - 0x010
     - CMD
     - WO
     - core
     - bits 3:0 command code, bits 13:8 function
   * - 0x014
     - STATUS
     - RO
     - core
     - bit 0 BUSY, bit 1 DONE, bit 2 ERROR, bits 7:4 error code, bits 15:8 the code of the running or last command; DONE, ERROR and the error code are cleared when the next command starts
   * - 0x018
     - IMAGE_ADDR_LO
     - RW
     - core
     - image address bits 31:6 (bits 5:0 read as zero); a command takes ``IMAGE_ADDR`` when it starts its transfer, and a later write affects the next command
   * - 0x01C
     - IMAGE_ADDR_HI
     - RW
     - core
     - image address bits 63:32; taken as for ``IMAGE_ADDR_LO``
   * - 0x020
     - IRQ_STATUS
     - RW1C
     - core
     - bit 0 CMD_DONE, bit 1 PROTOCOL_ERROR, bits 7:4 SHADOW_ALMOST_FULL of slices 0 to 3 (these follow the shadows and are not cleared by a write)
   * - 0x024
     - IRQ_ENABLE
     - RW
     - core
     - enables for the bits of IRQ_STATUS
   * - 0x028
     - PROTOCOL_ERRORS
     - RO
     - core
     - completions dropped for a zero count, saturating at 0xFFFF
   * - 0x02C
     - IMAGE_BEATS
     - RO
     - core
     - beats of the last image written or read by a command that ended without error
   * - 0x040 to 0x07C
     - FUNCTION_STATE
     - RO
     - core
     - 4 bits for each function, function ``8w+i`` in bits ``4i+3:4i`` of word ``w``: 0 IDLE, 1 STOPPING, 2 STOPPED, 3 SAVED
   * - 0x080
     - MSIX_INDEX
     - RW
     - core
     - vector index 7:0
   * - 0x084 to 0x090
     - MSIX_DATA0 to MSIX_DATA3
     - RW
     - core
     - 32-bit words of the indexed vector; a write to MSIX_DATA3 writes the whole vector from the four words; a read returns the stored vector

An access to MSI-X while a command is in flight waits until the command ends.
A command that reaches the core while an MSI-X access is in the core waits
for the access to end.

Test
----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``scan_en``
     - in
     - held at 1 while shifting, when every flop takes its scan input and
       every clock gate is open, and at 0 in functional operation
   * - ``test_mode``
     - in
     - held at 1 in test, when the reset pins bypass their synchronisers
       (above), and at 0 in functional operation
   * - ``scan_in[20:0]``, ``scan_out[20:0]``
     - in, out
     - chain ends. Bits ``4s`` to ``4s+3`` are the four chains of slice
       ``s``, bits 16 to 19 the top's ``core_clk`` chains and bit 20 its
       ``apb_clk`` chain

Slice boundary
--------------

The slice's own ports, beside ``core_clk``, ``core_rst_n`` (the top's
synchronised core reset), ``scan_en``, ``test_mode``, ``scan_in[3:0]``,
``scan_out[3:0]`` and the ``ctx_*`` port above:

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``doorbell_valid``, ``doorbell_ready``, ``doorbell_queue[7:0]``, ``doorbell_data[31:0]``
     - in, out, in, in
     - doorbells of this slice from ``qsr_record_route``, local queue; ready registered
   * - ``completion_valid``, ``completion_ready``, ``completion_queue[7:0]``, ``completion_data[31:0]``
     - in, out, in, in
     - completions of this slice, as above
   * - ``save_valid``, ``save_ready``, ``save_half``, ``save_data[255:0]``
     - out, in, out, out
     - halves of the slice's beats of the image being saved, in the slice's own order; ready registered in the top
   * - ``restore_valid``, ``restore_ready``, ``restore_half``, ``restore_data[255:0]``
     - in, out, in, in
     - halves of the slice's beats of the image being restored, in the slice's own order; ready registered in the slice
   * - ``seq_valid``
     - in
     - one-cycle command pulse
   * - ``seq_op[2:0]``
     - in
     - 0 STOP, 1 RESUME, 2 SAVE, 3 RESTORE, 4 DISCARD, 5 RESERVE, 6 RELEASE, 7 CHECK
   * - ``seq_device``
     - in
     - the command is for the whole slice (SAVE, RESTORE, RELEASE)
   * - ``seq_function[5:0]``
     - in
     - function, held from ``seq_valid`` until ``seq_done``
   * - ``seq_count[5:0]``
     - in
     - records to reserve (RESERVE), records that follow (RESTORE)
   * - ``seq_clock_enable``
     - in
     - keeps the slice's root clock gate open
   * - ``seq_done``
     - out
     - one-cycle pulse when the command ends in this slice
   * - ``seq_error``
     - out
     - with ``seq_done``: the command was refused (RESERVE without room) or found a record of the function that is not saved (CHECK)
   * - ``seq_quiesced``
     - out
     - registered level: every queue of ``seq_function`` is STOPPED
   * - ``seq_record_count[5:0]``
     - out
     - registered: records of the command's function (or of the slice for a device command) that a SAVE takes; valid from the second cycle after ``seq_valid`` of a SAVE until ``seq_done``
   * - ``seq_shadow_empty``
     - out
     - registered level: the shadow holds no entry
   * - ``seq_almost_full``
     - out
     - registered level: the shadow's almost-full status
   * - ``seq_protocol_error``
     - out
     - one-cycle pulse for each completion dropped for a zero count

The slice's own order of save beats is its record beats, then its body (its
context beat for a function save, then its handle and state beat; or its 100
body beats for a device save). Restore beats come in the same order. RESERVE
reserves ``seq_count`` entries and is refused with no effect if fewer are
free. CHECK changes nothing and reports ``seq_error`` if the function has an
unsaved record in the shadow. DISCARD drops the function's saved records and
never fails. The sequencer runs DISCARD as CHECK in all four slices and then,
only if none reported an error, DISCARD in all four, so a refused DISCARD has
no effect in any slice. A record that arrives between the two steps stays in
the shadow unsaved, as one arriving after the DISCARD would. RESTORE consumes
the reservation as records arrive. RELEASE removes
the records written from the image since the last RESERVE (for a device
RELEASE, all such records) and frees what is left of the reservation. STOP,
RESUME and DISCARD end within a few cycles. SAVE ends after the last beat is
taken. RESTORE ends after the last beat is taken and written.

Each 512-bit beat crosses the slice boundary as two 256-bit halves, and each
half is its own transfer, made in a cycle in which valid and ready are both
high. The low half (beat bits 255:0) goes first with the half flag
(``save_half`` or ``restore_half``) at 0, and the high half (bits 511:256)
follows with the flag at 1. No half of another beat comes between them. The
sender holds valid, flag and data unchanged until the transfer, unless it is
reset or its command is aborted, and the receiver may keep ready low in any
cycle. The receiver places a half by its
flag alone:

* a beat is complete when a high half is taken after a low half, with no
  other half between them;
* a low half taken after another low half replaces it;
* a high half taken without a low half before it (since reset or since the
  last high half) is dropped.

A sender starts with a low half after reset and after its command is
aborted, so a half left over from an interrupted beat is never joined to the
half of another beat. The top offers the high half of a restore beat in the
cycle after its low half is taken, and the slice's ``restore_ready`` stays
high in that cycle. Ready is low while the receiver is in reset.

.. ---------------------------------------------------------------------------
.. interface.rst : ports, registers and observable behaviour
.. ---------------------------------------------------------------------------

=====================================================
Void labeling engine: ports, registers and behaviour
=====================================================

1 Overview
==========

``void_engine`` takes CT voxels on a valid/ready link, thresholds them into
a void mask, opens the mask with a 3x3x3 erosion followed by a 3x3x3
dilation, and labels the opened mask into 26-connected voids. It sends the
opened mask to the overlay encoder and one 384-bit feature record for each
void when the void closes. An APB register file on its own clock holds the
thresholds, the enable, the status and the interrupt.

This document gives everything that can be seen at the ports and registers.
The reference model follows it, and the testbench checks against the model.
The parameter ``LANES`` (4 or 8) is the number of voxels labeled per cycle.
It changes throughput only. Every other behaviour in this document is the
same at both values.

2 Ports
=======

The block has the following ports. Directions are from the block.

.. table:: Port list

   ===================  =====  =====  =====  =============================================
   Port                 Dir    Width  Clock  Function
   ===================  =====  =====  =====  =============================================
   vclk                 in     1             Voxel clock, 125 MHz
   vrst_n               in     1             Active-low reset of the vclk domain
   pclk                 in     1             Register clock, 50 MHz, asynchronous to vclk
   prst_n               in     1             Active-low reset of the pclk domain
   vin_valid            in     1      vclk   Beat valid
   vin_data             in     128    vclk   Eight 16-bit voxels, voxel i in bits 16i+15:16i
   vin_sov              in     1      vclk   First beat of a volume
   vin_eol              in     1      vclk   Last beat of a line
   vin_eos              in     1      vclk   Last beat of a slice
   vin_eov              in     1      vclk   Last beat of a volume
   vin_ready            out    1      vclk   Beat accepted when valid and ready are both 1
   mask_valid           out    1      vclk   Opened-mask beat valid
   mask_data            out    8      vclk   Eight opened-mask bits, bit i is voxel x0+i
   mask_eol             out    1      vclk   Last mask beat of a line
   mask_eos             out    1      vclk   Last mask beat of a slice
   rec_tvalid           out    1      vclk   AXI4-Stream record beat valid
   rec_tdata            out    64     vclk   Record beat
   rec_tlast            out    1      vclk   Sixth and last beat of a record
   rec_tready           in     1      vclk   Record beat accepted
   apb_psel             in     1      pclk   APB select
   apb_penable          in     1      pclk   APB enable
   apb_pwrite           in     1      pclk   APB write
   apb_paddr            in     12     pclk   Byte address
   apb_pwdata           in     32     pclk   Write data
   apb_prdata           out    32     pclk   Read data
   apb_pready           out    1      pclk   Transfer complete
   apb_pslverr          out    1      pclk   Transfer error
   irq                  out    1      pclk   Interrupt, active high, level
   scan_en              in     1             Scan shift enable
   test_mode            in     1             Test mode
   scan_in              in     16            Scan chain inputs
   scan_out             out    16            Scan chain outputs
   ===================  =====  =====  =====  =============================================

In functional operation ``scan_en`` and ``test_mode`` must be 0.

3 Voxel input
=============

3.1 Beats and frames
--------------------

A beat carries eight consecutive voxels of one line, the lowest x in bits
15:0. Lines are sent in increasing y, slices in increasing z. A volume is a
sequence of slices, framed by markers:

- ``vin_sov`` is 1 on the first beat of a volume and 0 on every other beat.
- ``vin_eol`` is 1 on the last beat of every line.
- ``vin_eos`` is 1 on the last beat of every slice, together with ``vin_eol``.
- ``vin_eov`` is 1 on the last beat of the volume, together with ``vin_eos``
  and ``vin_eol``.

The first line of a volume sets its width W (8 voxels per beat, so 2 to 32
beats, W from 16 to 256). The first slice sets its height H (3 to 128 lines).
Every line and slice of the volume must have the same size. A volume has 1 to
4095 slices. Consecutive volumes may differ in size.

A beat is accepted in a cycle where ``vin_valid`` and ``vin_ready`` are both
1. ``vin_ready`` does not depend combinationally on ``vin_valid``. The
upstream block may hold ``vin_valid`` low for any number of cycles, and
``vin_valid`` may fall before its beat is accepted.

3.2 Void mask
-------------

A voxel v is void when ``THRESH.LOW <= v <= THRESH.HIGH``, unsigned. With
LOW greater than HIGH no voxel is void.

3.3 Volume start and configuration
----------------------------------

The thresholds and the enable are taken at each volume start and held for the
whole volume. A beat with ``vin_sov`` is accepted only while all of the
following hold, and ``vin_ready`` stays 0 for it otherwise:

- ``CTRL.ENABLE`` is 1 in the configuration committed on the vclk side.
- A configuration sent from the pclk side after the most recent end of either
  reset has been committed on the vclk side.
- No configuration transfer is in progress.

A register write therefore never changes the volume in progress. It applies
from the first volume that starts after its transfer completes, which takes
at most 8 pclk cycles plus 8 vclk cycles (``STATUS.CFG_BUSY`` is 1 meanwhile).

3.4 Malformed frames
--------------------

The input repairs a malformed frame so that the rest of the engine always
sees whole volumes. The following are frame errors:

- A beat without ``vin_sov`` between volumes (after ``vin_eov``).
- ``vin_sov`` on a beat inside a volume.
- A line whose length differs from W, or a first line of fewer than 2 or more
  than 32 beats.
- A slice whose line count differs from H, or a first slice of fewer than 3 or
  more than 128 lines.
- ``vin_eos`` without ``vin_eol``, or ``vin_eov`` without ``vin_eos``.
- More than 4095 slices in a volume.

On an error inside a volume, the input ends the volume at once. It completes
the current line to W with background voxels (not void), completes the
current slice to H with background lines, and marks that slice as the last of
the volume. Where W or H is not fixed yet, the smallest legal value that is
not below what was received is used (a first line of 33 beats ends at 32, and
the 33rd beat is the error). The position of a discarded error beat counts
as received, so its line is completed to W and its slice to H, also where it
would begin a new line or slice. A beat with ``vin_sov`` and ``vin_eol`` is
discarded, and its volume is one background slice of 16 x 3. While it
completes the volume, ``vin_ready`` is 0, and the length of the completion
is free. A beat that ends a line at W, or a slice at H, without ``vin_eol``
or ``vin_eos`` is kept, and the volume ends after it. The beat that caused the error is discarded, except a beat with
``vin_sov``, which starts the next volume. Beats are then discarded until a
beat with ``vin_sov``. Every discarded beat, except those after a reset of the
vclk domain, alone or with the pclk domain, power-up included (section 8),
is a frame error. Each frame error sets
``EVENTS.FRAME_ERROR``.

4 Opened mask
=============

The opened mask leaves on ``mask_*`` in the same raster order as the input,
one beat of eight voxels per line position, with ``mask_eol`` on the last beat
of each line and ``mask_eos`` on the last beat of each slice. There is no
ready, so the receiver must take every beat on which ``mask_valid`` is 1. At
LANES = 8 the block sends at most one beat per cycle, and at LANES = 4 at
most one beat every two cycles. Beats may have gaps between them.

The opening is a 3x3x3 erosion (a voxel stays void only if its whole 3x3x3
neighbourhood is void) followed by a 3x3x3 dilation (a voxel becomes void if
any voxel of its neighbourhood is void after erosion). Voxels outside the
volume count as background for both steps. Every void voxel of the opened
mask therefore lies inside a 3x3x3 cube of void voxels of the opened mask,
and the volume's outer layer of voxels is background after erosion. A volume
of fewer than 3 slices, or a repaired volume, is opened the same way.

Every volume leaves the mask port in full, slice by slice, including slices
that are all background. The last slice of a volume leaves within
3 x (32768/LANES + 256) cycles of the volume's last input beat, while the
record port is ready and the conditions of section 6 hold, whether or not
another volume follows.

5 Void records
==============

5.1 Labeling
------------

Voids are the 26-connected components of the opened mask within one volume.
Each void leaves as exactly one record once the void has closed, that is
after the first slice that holds none of its voxels has been labeled, or at
the end of the volume.

5.2 Record format
-----------------

A record has twelve 32-bit words. Coordinates are x (0 to W-1, from the
first voxel of a line), y (0 to H-1, from the first line of a slice) and z,
the slice index in the volume minus the void's first slice. Sums are taken
over the void's voxels.

.. table:: Record words

   ====  ========================================================================
   Word  Contents
   ====  ========================================================================
   0     Voxel count n
   1     Exposed faces: 6n minus 2 for each pair of face-adjacent voxels of the void
   2     Sum of x
   3     Sum of y
   4     Sum of z
   5     Sum of x squared
   6     Sum of y squared
   7     Sum of z squared
   8     Sum of x times y
   9     Sum of x times z
   10    Sum of y times z
   11    Bits 11:0 first slice, 23:12 depth in slices, 24 label overflow,
         25 record overflow, 26 saturated, 31:27 zero
   ====  ========================================================================

Depth is the last slice holding a voxel of the void minus the first slice,
plus 1. Faces on the volume border count as exposed. Each sum is an unsigned
32-bit value. A sum that would exceed 2^32 - 1 holds 2^32 - 1 and sets the
saturated bit. The voxel count and the face count never saturate. The sum
of x squared, the largest per voxel, reaches 2^32 after about six full
256 x 128 slices of one void, and the sum of z squared of a 12 x 12 channel
after about 445 slices.

5.3 Beats and order
-------------------

A record leaves as six beats. Beat k carries word 2k in bits 31:0 and word
2k+1 in bits 63:32, and ``rec_tlast`` is 1 on beat 5. ``rec_tdata`` and
``rec_tlast`` hold while ``rec_tvalid`` is 1 and ``rec_tready`` is 0, and
``rec_tvalid`` does not fall before its beat is accepted.

Records leave in the order in which their voids close. Records that close at
the same slice end leave in an order that the block chooses, so a receiver
must not rely on it. All records of a volume leave before any record of the
next volume.

5.4 Limits and overflow
-----------------------

The block labels one slice with at most 255 provisional labels, and holds at
most 255 live voids.

- Label overflow: when a slice needs a 256th label, the run that needed it
  joins label 255 of that slice, so its void merges with the void that holds
  label 255. The merged void's label overflow bit is set, and
  ``EVENTS.LABEL_OVERFLOW`` is set.
- Record overflow: when a void needs a record and none is free, the input
  stalls while a closed record waits to leave, the overflow record
  included, or while a merge that the
  block has started frees one. With neither, the void joins the overflow
  record, and every void that joins it is reported as one record with the
  record overflow bit set. ``EVENTS.RECORD_OVERFLOW`` is set. Which voids
  join it depends on timing.

With no overflow in a volume, the record stream is a function of the input
alone, with the order freedom of section 5.3.

6 Throughput
============

With W = 256 and H = 128, the block accepts one slice every 32768/LANES + 256
cycles or faster (4352 cycles at LANES = 8), provided that the record port
is always ready and that in every slice the conditions below hold. The bound
is on the mean interval between slice starts over the slices after the
first, volume boundaries included; a single interval may be longer.

- at most 64 voids merge (count the records lost to merges),
- at most 64 voids close,
- at most one run of the opened mask ends in any group of LANES voxels,
- no union of one group of LANES voxels loses more than two voids,
- at LANES = 8, at most 52 groups of LANES voxels hold two runs that each
  begin in the group and touch no void voxel of the line above or of the
  three nearest lines of the previous slice.

At LANES = 4 a group holds at most one such run, so the last condition
applies at LANES = 8 only.

The sustained closure rate is 60 voids per slice at LANES = 4 and 59 at
LANES = 8. More merges, more closures,
more run ends, more union losses or more such groups stall the input and
never lose data. A
record port held not ready stalls the input once all records are in use.
Back-to-back volumes of equal size lose no cycles at the volume boundary.

7 Registers
===========

7.1 Access
----------

Registers are 32 bits wide at word addresses. Every transfer completes in its
access phase (``apb_pready`` is 1). A transfer to an address not listed reads
0, writes nothing and sets ``apb_pslverr``. Bits not listed read 0 and
ignore writes. A write to a RO register changes nothing and completes
without ``apb_pslverr``. Read data is sampled in the setup phase. A byte address with bits 1:0 not zero is treated as its word address.

.. table:: Register map

   =======  ===========  ======  ===========  ============================================
   Offset   Name         Access  Reset        Contents
   =======  ===========  ======  ===========  ============================================
   0x000    ID           RO      0x5645_0L01  Bits 31:16 0x5645, 15:8 LANES, 7:0 0x01
   0x004    CTRL         RW      0x0000_0000  Bit 0 ENABLE
   0x008    THRESH       RW      0xFFFF_0000  Bits 15:0 LOW, 31:16 HIGH
   0x00C    STATUS       RO      0x0000_0000  Bit 0 CFG_BUSY, bit 1 VCLK_RESET
   0x010    EVENTS       RW1C    0x0000_0000  Bit 0 LABEL_OVERFLOW, 1 RECORD_OVERFLOW,
                                              2 FRAME_ERROR, 3 VOLUME_DONE
   0x014    IRQ_ENABLE   RW      0x0000_0000  Bits 3:0, one per EVENTS bit
   0x018    VOLUMES      RO      0x0000_0000  Volumes whose records have all left, modulo 2^32
   =======  ===========  ======  ===========  ============================================

``irq`` is 1 while any EVENTS bit is 1 with its IRQ_ENABLE bit set.
``STATUS.CFG_BUSY`` is 1 from a write to CTRL or THRESH until the vclk side
has committed it. ``STATUS.VCLK_RESET`` is the vclk domain's reset, seen
through a synchronizer.

7.2 Requests that meet
----------------------

Where two requests meet on one register, the outcome is as follows.

.. table:: Outcome of coinciding requests

   ====================================================  ====================================
   Requests                                              Outcome
   ====================================================  ====================================
   EVENTS write-1-to-clear and a new event of that bit   The bit stays 1 (the event wins)
   in the same pclk cycle
   Write to CTRL or THRESH while a transfer is in        The new values are sent when the
   progress                                              transfer ends, and the last write wins
   Write to CTRL or THRESH during a volume               The volume keeps its configuration
   Read of EVENTS in the cycle an event arrives          The read shows the value before it
   VOLUMES read while a volume completes                 Old or new count, never a torn value
   ====================================================  ====================================

Inside the engine, requests on one resource are ordered as follows, so that
none is visible at the ports: a record read and a write of the same record
(the update in flight is forwarded), a union and a find of the same table
entry (the find is corrected by the registered union), and a record freed
and allocated again (the new void starts from an empty record).

8 Resets
========

8.1 Power-up
------------

Every reset, alone or together, must last at least five periods of the
slower clock (100 ns at the rated clocks), with both clocks running. At
power-up both resets must be asserted together for at least that long,
because the record output stage is cleared only while both are asserted
(section 8.2). Each reset asserts asynchronously and is released through a
two-stage synchronizer in its own clock domain. The link between the
domains is in reset at most 100 ns after either pin falls (specification
10.2 gives each half's time at any periods). After release, the pclk side
sends the configuration to the vclk side, and volumes start once software
has set ``CTRL.ENABLE``.

Any time both pins are 0 is a reset of both domains. It clears the record
output stage at most 36 ns after the second pin falls (T_p + 2 x T_v) and
cuts a record in progress, so both pins are held at 0 together only while
the receiver of the records is reset too, as at power-up, and for at least
the minimum length.

A reset pin takes effect at the ports at the fourth edge of its clock after
it falls at the latest, and holds them from there until its release. A beat
accepted or an APB transfer completed at any of the first three edges after
the fall is lost, and the read data of such a transfer is undefined. A mask
beat sent at any of them belongs to the volume that the reset cuts, and its
data is undefined.

Either clock may run below its rated frequency, at any ratio to the other.
The other times of this section are given at the rated clocks (T_v = 8 ns,
T_p = 20 ns), and the formula beside each holds at any periods.

8.2 Reset of the vclk domain alone
----------------------------------

While ``vrst_n`` is 0:

- ``vin_ready`` and ``mask_valid`` are 0 from the fourth vclk edge after
  ``vrst_n`` falls at the latest (section 8.1). From there, no beat is
  accepted and no mask beat is sent.
- The record output stage finishes the record it holds, beat by beat under
  ``rec_tready``, and then holds ``rec_tvalid`` at 0. A record is read
  only into an empty stage. If a read was under way when ``vrst_n`` fell,
  the stage can take that record at one of the first five vclk edges
  after the fall, and then sends it whole. Otherwise that record is lost.
  The stage takes no other record, and a record is never cut.
- Every other vclk register is cleared. Records of the voids in progress are
  lost, and the volume in progress produces no further mask beats.
- The pclk side is not reset. Its registers keep their values.
  ``STATUS.VCLK_RESET`` reads 1.
- A volume whose end has not been reported when ``vrst_n`` falls is not
  counted in VOLUMES and raises no VOLUME_DONE, even if its last record
  leaves the output stage afterwards.

After ``vrst_n`` rises, the input discards beats without a frame error until a
beat with ``vin_sov``, and volume starts wait for a configuration sent after
the reset (section 3.3). The pclk side sends the configuration again without
software action.

8.3 Reset of the pclk domain alone
----------------------------------

While ``prst_n`` is 0, from the fourth pclk edge after its fall at the
latest, ``apb_pready``, ``apb_pslverr`` and ``irq`` are 0 and no APB transfer
completes. All registers return to their reset values, and
events that arrive meanwhile are lost. The vclk side keeps running, and the
volume in progress completes with the configuration it started with. After
release, the pclk side sends its configuration (with ENABLE at 0), so no
further volume starts until software enables the block again. The vclk side
drops its committed configuration at most 75.74 ns after ``prst_n`` falls
(2 x T_p + 4 x T_v + 3.74 ns). A beat with ``vin_sov`` can start a volume
until then, and from then on waits at ``vin_ready`` 0.

8.4 Events across resets
------------------------

An event raised in the vclk domain reaches EVENTS within 4 pclk cycles. A
frame error is raised when the input reaches the erroneous beat, which can
wait behind the completion of a repaired volume, and VOLUME_DONE once the
last beat of the volume's last record has been accepted, or, for a volume
without voids, once it has been labeled and every earlier record has left. The
event detectors ignore their inputs from at most 100 ns after ``prst_n``
falls (five pclk periods) or 88.1 ns after ``vrst_n`` falls (3 x T_v + 3 x
T_p + 4.1 ns), while either domain is in reset, and for 3 pclk cycles
after, so a reset never raises a false event. An event raised in that
window, or less than 4 pclk cycles before it, can be lost.

9 Scan
======

In scan shift mode (``test_mode`` = 1, ``scan_en`` = 1) the 16 chains shift on
the rising edges of vclk (chains 0 to 14) and pclk (chain 15), at up to 25
MHz. Reset synchronizers pass the reset pins unsynchronized while
``test_mode`` is 1, and the tester holds ``vrst_n`` and ``prst_n`` at 1. Every
clock gate is open. A functional reset of both domains must follow every scan
session.

#######
Capture
#######

Capture receives the decimated samples from the front end, writes each
receive window of 512 samples into one of two 512x32 buffers, and hands
a job per window to the correlator bank. The buffers are used ping-pong:
while one is searched or detected, the other can be filled. Each buffer is
a ``sram_32x512`` wrapper (instances ``u_capture_buffer0`` and
``u_capture_buffer1``) used through port 0 alone, which capture shares
between its own writes, the search's reads and the detector's reads.


====================
1. Sample receiver
====================

The front end holds ``sample_data`` stable from one toggle of
``sample_toggle`` to the next. Capture synchronizes the toggle with
``sync_2ff`` and compares it with the value seen in the previous cycle. A
change is a sample strobe, and in that cycle ``sample_data`` is taken into
a register. The data is stable for at least one sample period (32
clk_core cycles at d = 2), far longer than the three cycles of the
synchronizer, so the register never sees it change.

Every strobe advances a 32-bit sample counter, which starts at 0 after
core reset. The counter runs only while the capture clock is on. The
clock controller keeps the region on for the whole of a reception, so
every sample of a reception is counted and differences of window starts
are exact. Samples that arrive while the region is off, between
receptions, are not counted.

When the region clock restarts, the synchronizer may still hold the
toggle level from before the stop. The first strobe after the restart
then stands for the latest sample, whose data is the one held on
``sample_data``, so the samples of a window are always consecutive.


====================
2. Windows
====================

``window_open`` starts a window. Capture chooses a buffer that is not
held, preferring the one not used by the previous stored window. If both
are held, the window is an overrun: it still lasts 512 samples, but
nothing is written.

The chosen buffer is held from ``window_open`` until ``det_release``
names it. Sample n of the window (n = 0 to 511) is written to address n
one cycle after its strobe. The window start is the sample counter value
of sample 0. In the cycle after the write of sample 511, ``window_closed``
pulses, with ``window_overrun`` high for an overrun, and the job is
offered to the correlator bank. A strobe in the cycle of ``window_open``
belongs to no window.

The job fields come straight from the window registers, which only change
at the next ``window_open``. The job is taken in the cycle it is offered
when the correlator region is on, and within a few cycles otherwise, long
before the next window opens after the retune gap. An assertion checks
that no window opens while a job waits.

A window that is open while ``fe_reset`` is high is dropped at the next
capture edge. That edge clears the window and frees its buffer, so a
later window may take it. A strobe in a cycle with ``fe_reset`` high is
neither counted into the window nor written, and neither
``window_closed`` nor a job follows for the dropped window. A window whose
512th strobe came before ``fe_reset`` rose closes and is reported as
usual. ``fe_reset`` is the front-end reset synchronized to clk_core, so a
strobe that capture sees before it is still taken. ``window_busy`` is
high while a window is open, and the scheduler's abort waits for it to
fall.

=======================  ==================================================
Job field                Value
=======================  ==================================================
cap_job_buffer           buffer written (undefined for an overrun)
cap_job_overrun          1 when no buffer was free at window_open
cap_job_window_start     sample counter value of the window's sample 0
=======================  ==================================================


====================
3. Buffer ports
====================

Each buffer's port 0 is selected by whichever unit uses it. A buffer is
written only by its open window, read by the search only after its job
has been taken, and read by the detector only after the search, so at
most one unit asks for it in any cycle. Should two ask anyway, the write
wins over the search read, which wins over the detector read, and an
assertion reports the collision.

Read data is valid two cycles after the request (the macro, then the
register beside it). ``det_rd_data`` is selected by ``det_rd_buffer``
delayed by two cycles, so the detector may change buffers between
requests. ``srch_rd_data`` is selected by the present ``srch_rd_buffer``,
which the correlator bank holds for a whole search.


====================
4. Busy and reset
====================

``busy`` is high while a window is open, while either buffer is held and
while a job waits. The clock controller keeps the capture region on while
``busy``, search or detection is active, so the buffers are always
clocked when read, and an open window is clocked while a front-end reset
drops it.

Core reset clears the window, both holds, the job and the sample counter
at once. An open window is abandoned and no job is offered for it. A
front-end reset drops an open window as described in section 2 and
leaves the rest of capture as it was, so a job already offered and the
buffers held by the search and the detector are kept.


====================
5. Ports
====================

The ports of ``capture`` are listed below. All are on the capture
region's clock except the sample inputs.

=====================  ====  =====  ==============================================
Port                   Dir   Width  Function
=====================  ====  =====  ==============================================
clk, rst_n             in    1      region clock, core reset
fe_reset               in    1      front-end reset, synchronized to clk_core
region_enable          in    1      region enable, to the macro checks
free_clock             in    1      ungated clock, assertions only
sample_data            in    32     {Q, I} from the front end, clk_fe domain
sample_toggle          in    1      toggles once per sample, clk_fe domain
window_open            in    1      pulse, starts a window
window_closed          out   1      pulse after the write of sample 511
window_overrun         out   1      with window_closed, window not stored
window_busy            out   1      a window is open
cap_job_valid          out   1      job offered, until cap_job_ready
cap_job_buffer,        out   1, 1,  job fields, see section 2
cap_job_overrun,             32
cap_job_window_start
cap_job_ready          in    1      correlator bank takes the job
srch_rd_en, _buffer,   in    1, 1,  search read request
srch_rd_addr                 9
srch_rd_data           out   32     search read data, two cycles later
det_rd_en, _buffer,    in    1, 1,  detector read request
det_rd_addr                  9
det_rd_data            out   32     detector read data, two cycles later
det_release,           in    1, 1   pulse, frees the named buffer
det_release_buffer
busy                   out   1      see section 4
=====================  ====  =====  ==============================================

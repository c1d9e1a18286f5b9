csi_engine interface specification
==================================

csi_engine has three links. The estimator stream (est\_) brings each report's input, the report link (rpt\_) returns one two-beat report per input, and the register port (cfg\_) gives access to the register file. The two streams and all processing run on core_clk. The register port runs on cfg_clk, which is asynchronous to core_clk, and reaches the register file through a four-phase crossing.

This document gives what is seen at the ports. The numerics, the contents of a report and the rules on the order of input beats are in the csi_engine specification, and are only referred to here.

Ports
-----

The budget is the external delay that the constraints allow outside the block, after the launching clock edge for an input and before the capturing edge for an output. Every data and handshake port except rpt_ready and cfg_req is registered at the block edge, with nothing but a buffer between pin and register. cfg_req has a register of its own as well, and also enters the register port's handshake logic at the same edge, so that a withdrawn request ends at the edge that first samples it low.

.. list-table::
   :header-rows: 1
   :widths: 14 6 6 10 48 16

   * - port
     - dir
     - width
     - clock
     - meaning
     - budget
   * - core_clk
     - in
     - 1
     -
     - core clock, 833 ps in the fast bin and 941 ps in the base bin
     -
   * - cfg_clk
     - in
     - 1
     -
     - register port clock, 4.0 ns, asynchronous to core_clk
     -
   * - core_rst_n
     - in
     - 1
     - async
     - reset of the core domain, active low
     -
   * - cfg_rst_n
     - in
     - 1
     - async
     - reset of the register port's cfg_clk side, active low
     -
   * - est_valid
     - in
     - 1
     - core_clk
     - a beat is offered
     - 425 ps
   * - est_data
     - in
     - 128
     - core_clk
     - four antennas, antenna a in bits 32a+31:32a, I in the low 16 bits and Q in the high 16 bits of each
     - 425 ps
   * - est_kind
     - in
     - 1
     - core_clk
     - 0 for a residual, 1 for a channel column
     - 425 ps
   * - est_group
     - in
     - 8
     - core_clk
     - resource group of the beat
     - 425 ps
   * - est_last
     - in
     - 1
     - core_clk
     - last beat of a report's input
     - 425 ps
   * - est_ready
     - out
     - 1
     - core_clk
     - the engine takes a beat at the next rising edge if est_valid is high
     - 425 ps
   * - rpt_valid
     - out
     - 1
     - core_clk
     - a report beat is on rpt_data
     - 520 ps
   * - rpt_data
     - out
     - 64
     - core_clk
     - report beat
     - 520 ps
   * - rpt_last
     - out
     - 1
     - core_clk
     - marks beat 1, the second and last beat of a report
     - 520 ps
   * - rpt_ready
     - in
     - 1
     - core_clk
     - the receiver takes the beat at the next rising edge
     - 520 ps
   * - cfg_req
     - in
     - 1
     - cfg_clk
     - access request
     - 1.6 ns
   * - cfg_write
     - in
     - 1
     - cfg_clk
     - 1 for a write, 0 for a read
     - 1.6 ns
   * - cfg_addr
     - in
     - 16
     - cfg_clk
     - byte address
     - 1.6 ns
   * - cfg_wdata
     - in
     - 32
     - cfg_clk
     - write data
     - 1.6 ns
   * - cfg_ack
     - out
     - 1
     - cfg_clk
     - the response is on cfg_rdata and cfg_error
     - 1.6 ns
   * - cfg_error
     - out
     - 1
     - cfg_clk
     - the access was refused and had no effect
     - 1.6 ns
   * - cfg_rdata
     - out
     - 32
     - cfg_clk
     - read data, 0 for a write or a refused access
     - 1.6 ns
   * - scan_en
     - in
     - 1
     - both
     - scan shift, held at 0 in functional mode
     - 30% of the period, 3.0 ns in shift
   * - scan_in
     - in
     - 16
     - both
     - chain inputs, chains 0 to 14 on core_clk and chain 15 on cfg_clk
     - 30% of the period, 3.0 ns in shift
   * - scan_out
     - out
     - 16
     - both
     - chain outputs, tied low in the RTL and connected when the chains are stitched
     - 30% of the period, 3.0 ns in shift

In scan shift both clocks run at 10 ns with scan_en at 1. Nothing below applies in that mode.

Estimator stream
----------------

A residual beat carries one residual vector of a group, and a channel beat one column of the group's channel estimate, as the csi_engine specification describes in its sections "Covariance and normalization" and "Whitening and Gram".

A beat transfers at a rising edge of core_clk at which est_valid and est_ready are both high. The sender may change est_valid and the beat in any cycle, and need not hold an offered beat until it transfers. Beats that do not transfer are ignored. est_ready is a register output, so it does not depend on est_valid in the same cycle.

While no input is in progress, est_ready waits for est_valid. It stays low until est_valid has been high at a rising edge, and then rises after the next edge if the engine may take a new input, so the first beat of an input transfers at the third edge at which it is offered at the earliest. Once the engine has been idle for 16 cycles its core clock is stopped, and waking it takes one more edge, so the first beat then transfers at the fourth offered edge at the earliest. est_ready goes on waiting for est_valid until that first beat has passed the skid buffer, two edges after it transfers, so a gap in est_valid just after the first beat can hold est_ready low for a cycle. No beat is lost by it. After that, within the input, est_ready does not wait for est_valid, and after an input of one or two beats it can rise for one or two cycles without a new est_valid. The sender must raise est_valid without waiting for est_ready, or the link stops.

A report's input is the sequence of beats from the first beat after the previous input's est_last up to and including the next beat with est_last. Its order and the error codes are given in the csi_engine specification, section "Stream order and errors". When a beat breaks a rule, the engine accepts and drops it and the beats after it, up to and including the first beat with est_last, and then sends an error report.

est_ready is registered, so it falls one cycle after the engine decides to stop. A two-entry skid buffer holds the beats that transfer in that time. At the ports this gives two rules:

- Once the engine starts an input, at most two beats after its est_last transfer until the selector has read the last metric word of its report (for an error report, until its beat 1 has transferred). An input of one or two beats can wait whole in the skid buffer, so up to three beats transfer between its est_last and its report's beat 1. These beats are kept, and they start the next input.
- The selector's last metric read is not seen at the ports. It comes before beat 0 of the report is offered on rpt\_, but the next input may start transferring while the engine still forms the report's CQIs, so beats of the next input can transfer before beat 0 appears.

While est_ready is low the sender loses nothing by holding est_valid high.

Report link
-----------

A report is two 64-bit beats, beat 0 first, with rpt_last high on beat 1 only. Their fields are given in the csi_engine specification, section "Report". Reports leave in the order of their inputs, one per input, error reports included.

A beat transfers at a rising edge of core_clk at which rpt_valid and rpt_ready are both high. rpt_ready is used without a register: it selects between holding and advancing the output registers in the same cycle, so with rpt_ready held high a beat transfers at every edge at which one is ready, and beat 1 can follow beat 0 at the next edge. While rpt_valid is high and rpt_ready is low, rpt_valid, rpt_data and rpt_last hold. rpt_valid does not wait for rpt_ready, and rpt_ready may change in any cycle.

Backpressure on rpt\_ loses nothing. It holds the report, and once the engine has no room for more work it holds est_ready low as well. The receiver must not make rpt_ready wait for est_ready or for a further input.

Register port
-------------

An access is a four-phase handshake on cfg_clk:

1. The requester raises cfg_req with cfg_write, cfg_addr and cfg_wdata, and holds all four until cfg_ack is high.
2. The engine raises cfg_ack with cfg_rdata and cfg_error valid, and holds all three until cfg_req falls.
3. The requester lowers cfg_req. The engine lowers cfg_ack at the edge after the one that first samples cfg_req low.
4. The next access may start in any cycle after the one in which cfg_ack is low.

cfg_rdata and cfg_error are defined only while cfg_ack is high. The inputs are sampled at every rising edge of cfg_clk, so a request counts from the first edge at which cfg_req is high. The engine performs the access in the core domain at one core_clk edge between the rise of cfg_req and the rise of cfg_ack. In normal operation cfg_ack rises at the 7th or 8th cfg_clk edge after the one that first samples cfg_req high, and one edge later where a synchronizer resolves late. An access to an idle engine wakes its core clock for the access alone, which adds two core_clk cycles inside the same bound. A requester must not depend on this figure.

Register map
------------

Addresses are byte addresses of 32-bit registers. An access to an address whose bits 1:0 are not zero, or which is not in the table, and a write to a read-only register, end with cfg_error at 1 and cfg_rdata at 0, and have no effect. A read has no side effect. A write returns cfg_rdata at 0. Bits that the table does not name read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 14 48

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ID
     - RO
     - 0x43534945
     - identification constant
   * - 0x0004
     - CONTROL
     - RW
     - 0x00000001
     - bit 0 enable. While it is 0 no new report input is started. An input starts when the engine takes its first beat from the skid buffer. An input in progress finishes and its report is sent.
   * - 0x0008
     - STATUS
     - RO, W1C
     - 0x00000000
     - see the table below
   * - 0x000C
     - REPORT_COUNT
     - RO
     - 0x00000000
     - reports sent since the core reset, error reports included, counted when beat 1 transfers (wraps at 2^32)
   * - 0x0010
     - ERROR_COUNT
     - RO
     - 0x00000000
     - inputs ended by an order error since the core reset (wraps at 2^32)
   * - 0x0014
     - LAST_REPORT_0
     - RO
     - 0x00000000
     - beat 0 bits 31:0 of the last report sent, taken when beat 1 transfers
   * - 0x0018
     - LAST_REPORT_1
     - RO
     - 0x00000000
     - beat 0 bits 63:32 of the last report sent, taken when beat 1 transfers
   * - 0x001C
     - LAST_REPORT_2
     - RO
     - 0x00000000
     - beat 1 bits 31:0 of the last report sent, taken when beat 1 transfers
   * - 0x0020
     - LAST_REPORT_3
     - RO
     - 0x00000000
     - beat 1 bits 63:32 of the last report sent, taken when beat 1 transfers
   * - 0x0024
     - CONFIG
     - RO
     - MAC_LANES
     - bits 3:0 MAC_LANES
   * - 0x0028
     - SCRATCH
     - RW
     - 0x00000000
     - 32 bits with no effect on the engine

STATUS fields:

.. list-table::
   :header-rows: 1
   :widths: 10 20 12 58

   * - bits
     - name
     - access
     - meaning
   * - 0
     - busy
     - RO
     - the front end, the hypothesis engines or the report back end holds work, including the metric store's clear of 256 cycles that each input starts, which can outlast an error report
   * - 1
     - factor_clamp
     - W1C
     - a pivot was clamped in the factor unit
   * - 2
     - hypothesis_clamp
     - W1C
     - a pivot was clamped in a hypothesis engine
   * - 3
     - input_error
     - W1C
     - an input ended with an order error
   * - 7:4
     - error_code
     - RO
     - code of the last order error, cleared when input_error is cleared

Bits 1 to 3 are sticky. Writing 1 to one of them clears it, and writing 0 leaves it. A write to STATUS is never refused, and its bits 0 and 7:4 are ignored.

REPORT_COUNT and the report's sequence number both count every report from the core reset, so bits 7:0 of REPORT_COUNT equal the sequence number of the next report.

Concurrent requests
-------------------

Where two requests meet on one register, store or link, the outcome is the following.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - a write to CONTROL during a report
     - The input in progress and its report are not affected. Clearing enable stops the next input from starting, and an input whose beats wait in the skid buffer when the write takes effect waits for enable. An input whose first beat transfers between the rise of cfg_req and the rise of cfg_ack may or may not start, and that order is free. Once cfg_ack is high, no new input starts while enable is 0, and at most two of its beats transfer (into the skid buffer), to start when enable returns to 1.
   * - a write to SCRATCH, or any read, during a report
     - no effect on the engine
   * - a STATUS bit set by the engine in the cycle that a write clears it
     - The set wins and the bit stays 1. If input_error is set again in that cycle, error_code takes the new code.
   * - a register read in the cycle that the engine updates it (STATUS, REPORT_COUNT, ERROR_COUNT, LAST_REPORT_n)
     - The read returns the value before the update. Since the access falls at a core_clk edge that the ports do not show, an update between the rise of cfg_req and the rise of cfg_ack may or may not be seen.
   * - LAST_REPORT_0 to 3 read while reports are sent
     - Each read is a separate access, so a report sent between two reads gives words of two reports. The sequence number in LAST_REPORT_1 bits 23:16, read again after the other three, shows whether that happened.
   * - factor, Gram or metric store, a write and a read in one cycle
     - The store's two macros are single port. Its port A wins every conflict and port B waits. Each reader reads only words whose writes have been granted (the Gram count, the factor word of a group before its channel beats are whitened, the metric store after all results are added), so the order changes only the timing and is not seen at the ports.
   * - metric store, two updates of one entry back to back
     - The read-modify-write is in order, with address compare and forwarding, so both updates are added. The sums are exact, so the report is the same for any order of results.
   * - backpressure on both links
     - No beat is lost, repeated or reordered on either link. The receiver must not make rpt_ready wait for est_ready.

Resets
------

core_rst_n and cfg_rst_n are asynchronous and active low. Each must stay low for at least two cycles of its domain's clock, because a shorter pulse may be missed. Each enters a two-stage synchronizer in its domain and is stretched there, so the domain's reset starts at the 3rd rising edge of its clock after the pin falls (4th if the fall is close to an edge), and the registers see it from the next edge on. The domain leaves reset 19 edges after the pin rises (20 if the rise is close to an edge), so the 20th (21st) edge is the first at which it runs. Both resets together return the whole block to its reset state.

A core reset alone does the following:

- It clears the input in progress, the beats in the skid buffer, the report in progress and the register file, which returns to the reset values of the register map. The next report has sequence number 0.
- est_ready and rpt_valid are low from the first edge at which the registers see the reset until it ends. A beat that transfers on est\_ at that first edge is dropped with the input. A report whose beat 0 has transferred and whose beat 1 has not is cut, and beat 1 never appears.
- After the reset, the first input starts with the first beat that transfers, which may be in the first cycle in which est_ready is high. Nothing from before the reset is kept.
- The register port sees the core's reset on cfg_clk two or three edges after it starts, and for as long after it ends. While it sees it, every access ends with cfg_error and has no effect, without waiting for the core. An access whose cfg_ack has not risen within 20 ns (five cfg_clk cycles) after core_rst_n falls ends with cfg_error. An access whose cfg_ack rises earlier ends normally, its effect then cleared by the reset, or with cfg_error once the register port sees the reset.
- An access that starts in the first cycles after the core reset ends may end with cfg_error and no effect while the register port still sees the reset (up to three cfg_clk cycles), or normally with its effect. It never ends with stale data, and it never hangs.

A cfg reset alone does the following:

- cfg_ack, cfg_error and cfg_rdata are 0 from the first edge at which the cfg side sees the reset until it ends. No request is taken during the reset.
- The core domain keeps working. Inputs, reports and the register file are not affected, except by the access in flight.
- An access in flight is either performed in the core or not. Once the core has taken it, it is completed there and its acknowledge is not passed on. If the reset withdraws the request before the core has taken it, it has no effect. The requester cannot tell which, and a write must be read back or repeated.
- A request that the requester lowers while cfg_ack is low is withdrawn, and its cfg_ack does not rise. A request raised after a cycle with cfg_ack low is a new access, also while cfg_rst_n is still low.
- After the reset, the register port first waits until the core's acknowledge of an earlier access is low, then takes requests. A request that is high at the end of the reset is taken as a new access, so a requester that holds cfg_req through a cfg reset gets its access performed, perhaps a second time, and acknowledged.
- An access in the first cycle after the reset ends is served normally. It may take a few cfg_clk cycles longer while the earlier acknowledge falls.

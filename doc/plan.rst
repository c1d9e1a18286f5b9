csi_engine specification
========================

csi_engine is the interference-aware rank and CQI engine of the Currawong-CSI modem. It takes interference residuals and channel estimates for up to 256 resource groups of two PRBs from the channel estimator, and returns one CSI report per input: rank, precoder, wideband CQI and 16 subband CQIs. The modem carries two instances, one per component-carrier group, and this document covers one. It is a flat ASAP7 block of about 52,000 cells and six single-port SRAMs, clocked by core_clk at 1.0625 GHz (941 ps) in its base bin or 1.2 GHz (833 ps) in its fast bin, and by cfg_clk at 250 MHz for the register port.

This document is the specification. The port and register view that verification works from is in the interface specification, and the plan review is kept in the design review record. Every rounding step below is part of the function, and the reference model in model/ follows it bit for bit.

Operation
---------

A report's input is a stream of 128-bit beats on the est\_ link. It first carries the residual beats of groups 0 to N-1 in order, 12 beats a group, and then the channel beats of the same groups in the same order, 4 beats a group. est_last marks the last channel beat of group N-1. N can be 1 to 256.

For each group the engine:

1. accumulates the 4x4 Hermitian covariance of the 12 residuals,
2. normalizes it by an even power of two and Cholesky-factors it, and writes the factor to the factor store,
3. whitens the group's 4x4 channel estimate by forward substitution when it arrives, forms the Gram matrix and writes it to the Gram store,
4. applies the 32 rank and precoder hypotheses to the Gram matrix, factors each regularized result and derives the MMSE-IRC SINR of each layer,
5. maps each SINR to mutual information (MI) and adds it into the metric store, per subband, hypothesis and layer.

When every group has been evaluated, the selector picks the hypothesis with the highest total MI, sets the CQI of each subband and of the whole band, and sends the two-beat report on the rpt\_ link. The next report's input is accepted once the selector has read the last metric word of the current one.

Steps 1 to 3 run in the front end on MAC_LANES shared complex multiply-accumulate lanes. Step 4 runs on MAC_LANES hypothesis engines. The residual phase of the next group overlaps the factor of the previous two, and the hypothesis engines start on group 0 as soon as its Gram word is written.

Number formats
--------------

Unless stated otherwise, data is 16-bit two's complement with 11 fractional bits (Q4.11), complex values are two such words, and accumulators are 40 bits. A complex word packs I in bits 15:0 and Q in bits 31:16.

Two operations recur:

- round(x / 2^s) for s > 0 is round half up: floor((x + 2^(s-1)) / 2^s), on two's complement integers. For s <= 0 it is the exact product x * 2^(-s).
- sat16(x) limits x to -32768..32767, and satU(x, n) limits x to 0..2^n - 1.

Rounding and saturation are applied to the real and imaginary parts separately. All sums of products are exact integer sums in at least 40 bits, so the order of accumulation is free.

.. list-table::
   :header-rows: 1

   * - quantity
     - format
     - range
   * - residual and channel samples
     - Q4.11 complex
     - -16 to 16
   * - normalized covariance C, factor entries L
     - Q4.11
     - 
   * - pivot D
     - Q4.11, at least 1 LSB
     - 2^-11 to 16
   * - reciprocal diagonal R (in the loop)
     - U6.10, 16 bits
     - 0.25 to 45.3
   * - reciprocal diagonal R' (in the factor word)
     - U6.8, 14 bits
     - 
   * - whitened channel Y
     - Q6.9 complex
     - -64 to 64
   * - Gram G (stored), off-diagonal
     - Q4.11 complex, at a scale of 2^-(6 + x)
     - -16 to 16
   * - Gram G (stored), diagonal
     - U4.11, 15 bits, at the same scale
     - 0 to 16
   * - Gram block exponent x
     - 4 bits, unsigned
     - 0 to 15
   * - layer SINR u = log2(1 + SINR)
     - U4.6, 10 bits
     - 0 to 15.98
   * - MI of one layer and group
     - U4.8, 12 bits
     - 0 to 8
   * - metric sums
     - U8.8, 16 bits
     - 0 to 128
   * - hypothesis totals
     - 24 bits, LSB 2^-8
     - 


Reciprocal square root
----------------------

The reciprocal square root follows "Low-Complexity Inverse Approximation for Baseband Matrix Operations" (ISRN Signal Processing, 2011), sections 4 and 5, with N = 4. The input is a pivot D, an integer from 1 to 32767 in units of 2^-11. The output is R in U6.10.

1. p is the position of D's leading one (0 to 14), and V = D * 2^(14-p) puts it in 1.14 form (2^14 <= V < 2^15).
2. a = 11 - p is the count of leading zeros against the binary point. k = floor(a / 2), and a0 = a mod 2 is the parity, both taken towards minus infinity (a = -3 gives k = -2 and a0 = 1).
3. The line index t (0 to 15) is the three bits of V below its leading one, followed by a0 (t = 2 * V[13:11] + a0).
4. Y = A_t - d1_t * floor(V / 2^e1_t) - d2_t * floor(V / 2^e2_t) - d3_t * floor(V / 2^e3_t), in units of 2^-14, with d in {-1, 0, 1} and e in 1 to 8.
5. R = satU(round(Y * 2^k / 2^4), 16).

For even a the line approximates 1 / sqrt(V / 2^14), and for odd a it approximates sqrt(2) / sqrt(V / 2^14), over the eighth of [1, 2) that t selects. The coefficients A_t, d_t and e_t are those of the table that model/rsqrt_coefficients.py generates and writes into rtl/rsqrt_coefficients_pkg.sv and model/rsqrt_table.py. For each line the generator takes the chord slope through the segment's end points, searches every combination of three shifted terms for the one whose slope error is least, and sets A_t to centre the error band over every V of the segment. Ties go to the fewest non-zero terms, then to the smaller shifts compared in ascending order, then to a positive term. A_t is the midpoint of the largest and smallest exact offset over the 2,048 values of V in the segment, rounded half up. The paper leaves the offset of the three-term line open, and this centred A_t is the bit-exact definition. An unused term has d = 0 and e = 1. Over every D, R lies within 0.23% of 1 / sqrt(D * 2^-11).

Covariance and normalization
----------------------------

A residual beat carries r = (r0, r1, r2, r3), antenna a in bits 32a+31:32a. For each group the front end forms the lower triangle of

S_ij = sum over the 12 residuals of r_i * conj(r_j), for i >= j,

exactly, as integers in units of 2^-22 (4 real diagonals and 6 complex entries). S is normalized so that its largest diagonal comes to between 4 and 16:

- Dmax is the largest of S_00 to S_33, p = floor(log2(Dmax)), and p = 0 for Dmax <= 1.
- t = p - 13 if p - 13 is odd, else t = p - 14. t is odd and lies in -13 to 21.
- C_ij = sat16(round(S_ij / 2^t)) in Q4.11, so C = S * 2^-k with k = t - 11, an even number from -24 to 10.
- e = k / 2 (-12 to 5) is kept in the factor word and undone in whitening.

The covariance is defined as the mean of the 12 residual products. The factor of 12 that the sum carries is put back when the Gram matrix is scaled.

Factor
------

The factor unit Cholesky-factors C = L L^H column by column. For column j = 0 to 3:

- d = C_jj * 2^11 - sum over k < j of abs(L_jk)^2, exact in units of 2^-22.
- D_j = sat16(round(d / 2^11)). If D_j < 1, it is set to 1, and the clamp sets STATUS.factor_clamp and the report's clamp bit.
- R_j = rsqrt(D_j) in U6.10.
- For each row i > j: n = C_ij * 2^11 - sum over k < j of L_ik * conj(L_jk), N = sat16(round(n / 2^11)), and L_ij = sat16(round(N * R_j / 2^10)).

The loop from a pivot D_j to the scaled column L_(j+1..3, j) takes at most 7 cycles (an assertion in factor_unit checks it), so two groups are factored interleaved. The factor word keeps R'_j = satU(round(R_j / 2^2), 14) in U6.8.

Factor word (256 bits, one per group; macro 0 holds bits 127:0):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - L10
   * - 63:32
     - L20
   * - 95:64
     - L21
   * - 127:96
     - L30
   * - 159:128
     - L31
   * - 191:160
     - L32
   * - 205:192
     - R'0
   * - 219:206
     - R'1
   * - 233:220
     - R'2
   * - 247:234
     - R'3
   * - 252:248
     - e, two's complement
   * - 255:253
     - zero


Whitening and Gram
------------------

A channel beat carries one column c of the group's channel H (c = 0 to 3, the transmit port), with receive antenna a in bits 32a+31:32a. The whiten unit solves L y = h for each column by forward substitution, with L and R' from the group's factor word. For i = 0 to 3:

- s = h_i * 2^9 - sum over k < i of L_ik * y_k, exact in units of 2^-20.
- T = sat16(round(s / 2^11)) in Q6.9.
- y_i = sat16(round(T * R'_i / 2^8)) in Q6.9.

The Gram matrix of the whitened columns is G_ab = sum over i of conj(Y_ia) * Y_ib (a >= b), exact in units of 2^-18. With the mean covariance R = S / 12, the true Gram matrix is 12 * 2^-k times this sum. It is stored in Q4.11 at a scale of 2^-(6 + x), where x is a block exponent chosen for each group:

Gstored_ab = round(12 * G_ab / 2^(13 + k + x)), with k = 2e.

x is the smallest value from 0 to 15 for which every diagonal entry lies in 0..32767 and the real and imaginary parts of every off-diagonal entry lie in -32768..32767. If even x = 15 does not fit, x is 15 and the entries saturate, the diagonals to 0..32767 and the other parts by sat16. At x = 0 the store holds gains up to 1,024 (30 dB), and each step of x doubles that range.

Because the diagonal is real and never negative, it is stored unsigned in 15 bits, and the top bit of each diagonal field holds one bit of x.

Gram word (256 bits, one per group; macro 0 holds bits 127:0):

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - bits
     - field
   * - 14:0
     - G00, unsigned
     - 95:64
     - G10
   * - 15
     - x[0]
     - 127:96
     - G20
   * - 30:16
     - G11, unsigned
     - 159:128
     - G21
   * - 31
     - x[1]
     - 191:160
     - G30
   * - 46:32
     - G22, unsigned
     - 223:192
     - G31
   * - 47
     - x[2]
     - 255:224
     - G32
   * - 62:48
     - G33, unsigned
     - 
     - 
   * - 63
     - x[3]
     - 
     - 


Hypotheses
----------

The 32 hypotheses are numbered h = 8(r - 1) + i, for rank r = 1 to 4 and precoder i = 0 to 7. Every precoder entry is w^m / sqrt(4r), with w = exp(j pi / 4). The table gives the exponents m of each column over ports 0 to 3, with beam l and co-phase n taken from i. All exponents are taken modulo 8.

.. list-table::
   :header-rows: 1

   * - rank
     - l, n
     - columns (exponents over ports 0, 1, 2, 3)
   * - 1
     - l = 2 floor(i / 2), n = i mod 2
     - (0, l, 2n, l + 2n)
   * - 2
     - l = i, n = 0
     - (0, l, 0, l), (0, l, 4, l + 4)
   * - 3
     - l = floor(i / 2), n = i mod 2
     - (0, l, 2n, l + 2n), (0, l + 4, 2n, l + 2n + 4), (0, l, 2n + 4, l + 2n + 4)
   * - 4
     - l = floor(i / 2), n = i mod 2
     - the three of rank 3, then (0, l + 4, 2n + 4, l + 2n)


For each pair a >= b of the r layers, with column exponents m_pa and m_qb, the engine adds the Gram entries rotated by w^(m_qb - m_pa):

- E is the sum over all p, q whose difference d = m_qb - m_pa is even of j^(d/2) * G_pq.
- O is the sum over all p, q with odd d of j^((d-1)/2) * G_pq.
- X = 256 E + 181 ((O_re - O_im) + j (O_re + O_im)), which multiplies O by w with 1/sqrt(2) taken as 181/256.
- Geff_ab = sat16(round(X * c_r / 2^s_r)), with (c_r, s_r) = (1, 10), (1, 11), (683, 21) and (1, 12) for ranks 1 to 4. The rank scale 1/(4r) is a shift for ranks 1, 2 and 4, and 683/2048 stands for 1/3 at rank 3.

G_pq for p < q is conj(G_qp). The diagonal Geff_aa is real.

Regularized factor and layer SINR
---------------------------------

The hypothesis engines read the diagonal Gram entries as unsigned 15-bit values and x from bits 15, 31, 47 and 63 of the Gram word. The engine forms A = Geff + rho_x I, which is the regularized matrix I + Geff at the Gram scale of 2^-(6 + x). rho_x = round(32 / 2^x) is added to each diagonal entry, with saturation:

.. list-table::
   :header-rows: 1

   * - x
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7 to 15
   * - rho_x
     - 32
     - 16
     - 8
     - 4
     - 2
     - 1
     - 1
     - 0

The identity term is exact up to x = 5. It is doubled at x = 6 and rounds to zero above. A is factored exactly as in the factor unit, with r columns, the same pivot clamp (which sets STATUS.hypothesis_clamp and the report's clamp bit), and R_j in U6.10. The engine then inverts the factor, W = L^-1:

- W_jj = R_j.
- For i > j: s = 2 L_ij R_j + sum over j < k < i of L_ik W_kj, in units of 2^-22. S = sat16(round(s / 2^11)) and W_ij = sat16(round(-S * R_i / 2^10)) in Q4.11.

The diagonal of A^-1 is Q_k = 4 R_k^2 + sum over i > k of abs(W_ik)^2, in units of 2^-22. With the Gram scale, 1 + SINR_k = 2^(6 + x) / (Q_k * 2^-22), so

u_k = log2(1 + SINR_k) = 28 + x - log2(Q_k).

log2 is taken from the position p of Q_k's leading one and the six bits below it, truncated (f, 0 to 63): U_k = 64 (28 + x - p) - f, limited to 0..1023, is u_k in U4.6. Layers k >= r have U_k = 0. The loop from a pivot to its scaled column takes at most 7 cycles in each engine too, under the same assertion.

MI table and metric store
-------------------------

The MI of a layer is a 32-segment line fit over u in steps of 0.5: with s = floor(U / 32) and f = U mod 32,

MI = B_s + floor((M_s * f + 16) / 32)

in U4.8, with B_s and M_s from the table that model/mi_table.py generates (rtl/mi_table_pkg.sv and model/mi_values.py). With mi(u) = max(0, -log2(2^-u + 2^-8)), which follows log2(1 + SINR) and levels at 8 bits,

B_s = round(256 mi(s/2 - c_s)) and M_s = round(256 mi((s+1)/2 - c_(s+1))) - B_s.

The correction c_s takes the overstatement of the log2 line (see "Accuracy") out of the MI, while U keeps it. U mod 64 fixes the six fraction bits taken from Q_k, so the overstatement depends on U mod 64 alone. It is about 0.01 bit at the knots of even s and 0.09 bit at those of odd s. c_s is 0.0237 bit for even s and 0.1065 bit for odd s, which is the least-squares fit, by lines between the knots, of the mean overstatement at each of the 64 values of U mod 64, with the mantissa of Q_k taken as uniform within its truncated step.

Subband b holds groups 16b to 16b + 15. The metric store holds, for each subband b and hypothesis h, four U8.8 sums, one per layer:

M[b][h][k] = sum over the groups g of subband b of MI(U_k(g, h)).

A sum reaches at most 16 * 8 = 128 and needs no saturation, so updates can land in any order. The word of (b, h) is in macro h mod 2 at address 16b + floor(h / 2), with layer k in bits 16k+15:16k. The two macros are read together, and a write goes to the one macro that holds the word. The MI mapper clears the store at the start of each report, during the residual phase, and then adds each result by an in-order read-modify-write with address compare and forwarding, since two engines can update one entry back to back.

Selection and CQI
-----------------

For each hypothesis the selector forms the 24-bit total T_h = sum over b and k of M[b][h][k]. The best hypothesis is the one with the largest total, and the lowest h among equal totals. Its rank r and precoder i go into the report.

The CQI of a sum S (LSB 2^-8) over n groups at rank r is the largest c in 1 to 15 for which S >= n * r * Theta_c, or 0 if there is none. Theta is the CQI efficiency of the 256QAM table in units of 2^-8:

.. list-table::
   :header-rows: 1

   * - c
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - Theta_c
     - 39
     - 97
     - 225
     - 378
     - 490
     - 616
     - 699
     - 851
     - 999
     - 1158
     - 1309
     - 1422
     - 1594
     - 1770
     - 1896


The subband CQI of b uses S = sum over k of M[b][best][k] and n = min(16, max(0, N - 16b)). A subband with no groups has CQI 0. The wideband CQI uses S = T_best and n = N.

Report
------

A report is two 64-bit beats, rpt_last on the second.

Beat 0:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 3:0
     - wideband CQI
   * - 5:4
     - rank - 1
   * - 8:6
     - precoder i
   * - 16:9
     - N - 1
   * - 40:17
     - T_best
   * - 41
     - clamp: a pivot was clamped in this report's factor or hypothesis engines
   * - 45:42
     - error code (0 none)
   * - 47:46
     - zero
   * - 55:48
     - report sequence number, counting from 0 after reset
   * - 63:56
     - 0xC5


Beat 1 holds the 16 subband CQIs, subband b in bits 4b+3:4b.

An input with an order error gives an error report. Its beat 0 has the error code, the sequence number and 0xC5, and in the N - 1 field max(G - 1, 0), where G is the count of groups whose residuals were complete before the failing beat. Every other field, the clamp bit included, is zero, and so is beat 1.

Stream order and errors
-----------------------

A beat transfers when est_valid and est_ready are both high at a rising edge of core_clk. est_kind is 0 for a residual beat and 1 for a channel beat. The beats of one report's input must follow these rules, checked in this order on every beat:

.. list-table::
   :header-rows: 1

   * - code
     - error
     - rule broken
   * - 1
     - group order
     - est_group is not the group expected for the beat's own kind (for a residual beat, 0 and then each group after 12 residual beats, and for a channel beat, 0 and then each group after 4 channel beats)
   * - 2
     - kind order
     - a residual beat after the first channel beat, or a channel beat in the middle of a residual group, or a first channel beat before any residual group
   * - 3
     - early or late last
     - est_last on any beat but the 4th beat of channel group N-1, or that beat without est_last, or a channel group beyond N-1


The expected residual group is a 9-bit count, so a 257th residual group breaks the group rule. The first channel beat fixes N as the count of complete residual groups. On an error, the engine takes no further part of the input: it accepts and drops beats up to and including the next beat with est_last, then sends the error report. If the beat that breaks a rule carries est_last, the input ends with that beat. STATUS.input_error and error_code are set, and ERROR_COUNT counts up, when the engine takes the input's est_last beat from the skid buffer, before the error report is offered.

Once the engine has taken an input's est_last beat from the skid buffer, it holds est_ready low until the selector has read the last metric word of the report (for an error report, until its beat 1 has transferred). Beats already in the skid buffer are kept and start the next input.

Registers
---------

The register port works on cfg_clk and the register file on core_clk. The register map, the access handshake and the outcome of every access that meets a report or a reset are given in the interface specification.

Clocks and resets
-----------------

core_clk clocks everything except the register port's cfg_clk side. cfg_clk is asynchronous to it. In scan shift both clocks run at 10 ns with scan_en held at 1.

core_rst_n and cfg_rst_n are active low and asynchronous. Each goes through a two-stage synchronizer in its own domain, and the synchronized reset is stretched to at least 16 cycles of that domain (15 ns on core_clk) and resets the domain synchronously. While it is asserted every clock gate of the domain is forced open, so that gated registers see the reset.

A core reset alone clears the whole core domain: the input in progress, the skid buffer, the report in progress and the register file, which returns to its reset values. est_ready and rpt_valid are low from the first core_clk edge of the reset until it ends. The core's reset state crosses to cfg_clk, held for the whole stretched reset, so that at least three cfg_clk edges see it. While the cfg side sees it, every access, pending or new, ends with cfg_error and has no effect.

A cfg reset alone clears the cfg side. cfg_ack is low during it and no request is taken. An access whose request level had already reached the core is completed there, and its acknowledge is not passed on. After its reset each side waits to see the other side's level low before it starts a handshake.

Throughput
----------

Lane operations per group are 8 per residual (96 for the covariance), about 20 for the factor, 40 for whitening and 32 for the Gram matrix. The factor loop interleaves two groups, so the residual phase is lane bound at about 116 / MAC_LANES cycles a group. Each hypothesis engine averages 14 cycles a hypothesis, takes (group, hypothesis) pairs in order (8 precoders for each rank 1 to 4, rank 1 first), and holds the Gram words of two groups, so it crosses a group boundary without waiting.

The throughput workload sends 256 residual groups and then 256 channel groups with est_valid and rpt_ready held high. It counts from the first accepted beat to the last report beat, and must stay within 160,000 / MAC_LANES cycles. We expect about 256 * 116 / L + 8,192 * 14 / L + 600 cycles for L lanes.

.. list-table::
   :header-rows: 1

   * - MAC_LANES
     - 3
     - 4
     - 5
     - 6
   * - expected cycles
     - 48,700
     - 36,700
     - 29,500
     - 24,700
   * - limit
     - 53,333
     - 40,000
     - 32,000
     - 26,667


Accuracy
--------

The fixed-point engine follows the floating-point MMSE-IRC SINR closely over the design range. The figures below are from the model's tests against a floating-point reference, on the workload case and on a sweep of 300 groups with one port 25 to 75 dB above the noise and three weak ports at 0 to 15 dB. These limits stay in the arithmetic:

- The reciprocal square root is within 0.23%. In the Cholesky Schur complement its error is magnified by the interference-to-noise ratio of the group, so a group with interference about 27 dB above the noise can read up to 3.4 bits high on one layer. Below a ratio of 30 (15 dB) the error stays under 0.35 bit.
- The log2 line and the truncation of its fraction overstate u by 0 to 0.10 bit, 0.065 bit on average, over the 20,480 layer results of the workload case. The MI table takes the overstatement out, so the MI of those results lies within -0.024 to +0.026 bit of mi(u) for the exact log2, 0.001 bit high on average. The total of the chosen hypothesis is then 0.3% above floating point, and its 16 subband CQIs equal those of floating point.
- The Gram block exponent bounds the stored entries but not Geff. A rank-1 beam can gather up to four times the largest Gram diagonal, and ranks 2 and 3 up to two and 4/3 times, so Geff can saturate at 16 and 1 + SINR then stops near 2^(10 + x). In the workload case 14 of 8,192 hypotheses saturate, all of rank 1 at x of 0 or 1, and their layers read 0.03 to 0.70 bit low. The MI is close to its 8-bit level there, so no layer loses more than 0.10 bit of MI, and the choice and the CQIs do not change.
- One LSB of the stored Gram and of Geff is worth 2^(x-5) in SINR, so weak layers lose precision as x grows. The identity term is exact up to x = 5, doubled at x = 6 and lost above, where the pivot clamp of one LSB stands in for it. A layer of gain g then reads about log2(2^(x-5) + g) instead of log2(1 + g). In the sweep, layers under 4 bits read within 0.2 bit of floating point on average at x of 5 or less (single layers from -3.8 to +2.5 bits), 0.5 bit high at x = 6, 0.9 bit at x = 7 and 9.0 bits at x = 15. x reaches 6 only where the strongest whitened port gain passes about 45 dB, which is beyond the 30 dB per layer of the design range, and the workload case stays at x of 2 or less. Above that gain, weak layers can make too high a rank win.

In the workload case 74 of 20,480 layer results are more than 0.5 bit from floating point, 70 of them high and all from the first limit.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - job
     - cells at 3 lanes
   * - stream_input
     - skid buffer at the west edge, beat decode, order and error checks
     - 1,057
   * - covariance_set
     - three working sets of eight 40-bit complex entries, one filling while two are factored. The real diagonals are paired as the real and imaginary halves of an entry, S00 with S11 in entry 0 and S22 with S33 in entry 1, and entries 2 to 7 hold S10, S20, S30, S21, S31 and S32
     - 10,418
   * - mac_array
     - MAC_LANES complex multiply-accumulate lanes with operand broadcast and 40-bit accumulators
     - 12,791
   * - front_sequencer
     - lane schedule for covariance, factor, whitening and Gram, with clock enables a cycle early
     - 962
   * - factor_unit, rsqrt_unit
     - Cholesky column loop with two groups interleaved, writes the factor store
     - 3,402
   * - whiten_unit
     - forward substitution, Gram products and block exponent, writes the Gram store
     - 8,012
   * - hypothesis_dispatch
     - reads each Gram word once, holds two groups' words for the engines, hands out pairs in order
     - 1,325
   * - hypothesis_engine x MAC_LANES
     - Geff by adds, regularized rank-r factor, inverse and layer SINR, up to three pairs in flight
     - 18,400 to 18,900 each
   * - mi_mapper
     - MI table, metric store clear and read-modify-write with forwarding
     - 1,482
   * - selector, report_control, report_formatter
     - best total, CQI search, report state and the 66 rpt\_ output registers
     - 2,390
   * - register_port, register_file
     - cfg_clk side, four-phase crossing, registers on core_clk
     - 1,267
   * - sram_pair x 3
     - store wrappers with the read registers beside the macros
     - 2,626

The whole block synthesizes to about 102,000 cells at 3 lanes and 122,000 at 4 (runs r02 and r03), against the 52,000 that the plan estimated. MAC_LANES is 3, the accepted value nearest that size. The block is flat, with one level, so no timing or IR budget is shared with a lower level.

Clocking and timing budgets
---------------------------

At the requirements' period of 941 ps, less 28 ps of setup uncertainty, about 40 ps of clock-to-output and 30 ps of setup, and 5% late derate, about 800 ps are left for logic between registers. Multipliers take two stages and the reciprocal square root three. The SRAM read (218 ps, derated by 10% on its typical-only view) lands in the store wrapper's read register beside the macro, and the data reach the lanes a cycle later.

Port budgets count from the mean clock arrival at the registers. An estimator input arrives 425 ps after the edge, which leaves about 440 ps to the input register at the west edge. A report output leaves 520 ps for the outside, so the 66 output registers at the north edge have about 290 ps after clock-to-output. rpt_ready is the exception to registering at the edge: it selects between the held and the next beat of those registers through one mux level, with about 330 ps left after its 520 ps input budget. cfg_clk has 4 ns and its ports 1.6 ns each way.

Every crossing between the clocks is a level through a two-stage synchronizer, or a held bus qualified by one, and is constrained as a maximum delay of one core_clk period without clock latency. Hold is uncertain by 8 ps on both clocks, and hold is timed at FF as well as SS.

Clock gating follows the register banks. Every bank with a load enable has its own gate, each unit has a coarse gate that closes when it is idle, and all gates of a domain open while its reset is asserted. The estimator pins are captured through a gate that opens while est_ready is high. While no input is in progress est_ready waits for est_valid, read through a register of its own, so the capture register stands still while the block is idle and every est\_ pin still ends at a register. Of 14,741 registers at 3 lanes, all but 118 are behind a gate: the cfg_clk side of the register port and the always-on registers of the root gate (release run r19).

Speed bins of release 1.3
-------------------------

Release 1.3 closes the same block at core_clk 1.2 GHz (833 ps), so that one routed database serves two speed bins: the fast bin at 833 ps and the base bin at the requirements' 941 ps. The outline, pins, ports and function are those of release 1.2. Setup is timed at 833 ps at SS with 5% OCV and 28 ps of uncertainty, and hold at FF and SS as before. cfg_clk stays at 250 MHz and scan shift at 100 MHz.

The functional SDC sets the period once, as core_period in constraints/func.sdc. The scan ports' budget of 30% of the period and the bounds on the crossings and on core_rst_n are drawn from it. The port budgets stay absolute delays (est\_ 425 ps, rpt\_ 520 ps, cfg\_ 1.6 ns), because the modem's own paths to the ports do not get faster with its clock. A path to or from an est\_ or rpt\_ port therefore loses the whole 108 ps of the shorter period.

Between registers, 833 ps less 28 ps of setup uncertainty, about 40 ps of clock-to-output and 30 ps of setup, and 5% late derate leave about 700 ps for logic, against about 800 ps at 941 ps. Both factor loops stay at 7 cycles.

Every target of the requirements is measured at 941 ps on the same database, with the workload's activity at that period, so the base bin keeps its power targets while the fast bin gains 12.9% of clock.

Root clock gate
---------------

One clock gate, through the clock-gate wrapper, stands after core_clk's root buffer by the core_clk pin and clocks every core_clk sink except a small always-on set. While the engine has no work, the gate stops the whole core tree below it, so an idle copy clocks only the root buffer, the always-on registers and cfg_clk's side.

.. list-table:: Always-on registers on the free core_clk
   :header-rows: 1

   * - register
     - why it runs while the core sleeps
   * - core reset synchronizer and stretcher (u_reset_core)
     - a core reset must reach the gate to open it
   * - request synchronizer of the register file
     - a register access wakes the core
   * - est_valid sampling register of the stream input (valid_seen)
     - an offered beat wakes the core
   * - wake logic (u_core_wake)
     - holds the gate's enable and the hold-over count

cfg_clk has no root gate, and its synchronizers stay on the free cfg_clk as before. The always-on registers are scan flops of the core_clk chains.

The gate's enable is the always-on register awake, set at every edge at which one of the wake terms is high, and for 16 more edges after the last of them falls:

- a unit off its idle state: the front end, the hypothesis engines or the report back end busy (the flags that the STATUS register's busy bit ORs), a report not yet taken on the link included;
- the stream input off its idle state: its control gate's enable, est_ready, a capture pending, or its start-up after reset;
- the register file off IDLE (WAIT_LOW after reset included), or the synchronized request level or the acknowledge level high;
- est_valid seen high at the pin by valid_seen.

The hold-over count is loaded at every edge at which a wake term is high and while the core reset is asserted, and awake is held at 1 during the reset. So when a reset ends, every unit reaches its idle state on a running clock, and the register file leaves WAIT_LOW, before the gate can close. The clock-gate wrapper also ORs the core reset into the enable, and scan_en drives the cell's test enable, so a reset or scan shift opens the gate at once, as it opens every other gate of the domain. A gated unit keeps its state while its clock is stopped, so its idle flags stay valid and the enable is computed from them while the core sleeps.

Waking takes two edges. A wake term seen at one edge sets awake at the next, and the gate passes the edge after that. The sequences at the ports:

- est_valid. valid_seen samples est_valid at edge 1, awake rises at edge 2, and the stream input's first clocked edge is edge 3, at which est_ready is set. The first beat of an input transfers at edge 4 at the earliest when the core sleeps, one edge later than when it is awake.
- Register access. The request level passes the two-stage synchronizer, awake rises at the next edge, and the register file takes the request at the edge after. The access takes two core_clk cycles more than when the core is awake, and cfg_ack still rises within the cfg_clk edges that the interface specification gives. The core sleeps again 16 edges after the acknowledge level falls.
- Core reset. The reset synchronizer's output opens the gate from its first edge, so the registers see the reset as before. awake and the count are loaded while the reset is asserted.
- Scan. scan_en holds the gate open, so every flop shifts.

The gate's enable path starts at awake, which the tree clocks at the registers' insertion delay, and ends at the gate by the pin, which the tree reaches far earlier. It is timed as a normal path of core_clk, and the layout's reports give its setup and hold slack.

SRAM clock gates
----------------

Each store wrapper has one clock gate for each of its two macros, through the clock-gate wrapper, so each macro's clock stops in every cycle in which that macro has no access. A gate's enable is a register of the wrapper (gate_enable), ORed with the domain's reset, and its test enable is scan_en. At every edge the register is loaded with the macro enable of the next cycle, so in each cycle it holds the value that the macro takes on ce_in, and a macro sees the edge of exactly those cycles in which its ce_in is high, the first access after a long idle included. While core_rst_n is held, or while scan_en is 1, every gate is open and the macros see the clock. The read register beside the macros keeps its own gate, which opens a cycle after an issued read. Release 1.1 added these gates by a functional ECO, release 1.2 moved them into the RTL, and release 1.3 registers their enables (design review S2).

The wrapper forms the next cycle's macro enable from the next cycle's requests of its two ports (a_req_next, a_write_next, b_req_next, b_write_next) by the same function that gives ce_in: port A wins, a read enables both macros and a write only those that it writes. Each requester gives its request of the next cycle from the next values of the registers that the request reads, by the logic that loads them. Every request is a function of registers on the gated core clock alone, with no port or free-running register in its logic, so the same function of those registers' next values equals the request one cycle later in every cycle. No access moves by a cycle and the arbitration is unchanged. Where a term waits on a late signal of the cycle (a grant, or an offer taken by an engine), the look-ahead is split on it so that it enters last. Two look-aheads rest on facts of their units: the factor unit takes the reciprocal's valid of the next cycle from track_valid[1], which the rsqrt unit's second stage equals, and an engine's pair stops reading its Gram word before its schedule ends (geff_length below schedule_length for every rank), so a finished pair never counts as a reader.

.. list-table:: Requests of the next cycle
   :header-rows: 1
   :widths: 18 22 60

   * - store, port
     - requester
     - request of the next cycle
   * - factor, A (write)
     - factor_unit
     - a set whose next step is WRITE
   * - factor, B (read)
     - whiten_unit
     - next state READ while the sequencer, the working sets and the factor unit will all be idle
   * - Gram, A (write)
     - whiten_unit
     - next state WRITE
   * - Gram, B (read)
     - hypothesis_dispatch
     - the read terms on the next values of its counters, the Gram count and the engines' bank use, and none after a granted read
   * - metric, A (clear, read, write)
     - mi_mapper
     - next clear state, a result in the input register in an even cycle, or a write after read_data, to the macro of the lookup key
   * - metric, B (read)
     - selector
     - the next value of reading, which holds while the selector's clock is stopped

The root gate stops the look-ahead registers with the requesters' registers, so a register still holds the next cycle's enable when the core clock resumes. The reset clears the registers, and no requester asks in its first cycle out of reset.

A macro clock pin is 25 fF. The wrapper's ICGx2 gives 87 ps of delay and a 159 ps slew into it at SS, far beyond the 60 ps clock slew limit, while ICGx8DC gives 36 ps and 43 ps. The clock tree stage therefore sizes every SRAM gate to ICGx8DC and places it at its macro's clock pin before the tree is built, so that each gate is a sink of the register tree and drives only the short wire to its pin. The tree builder then puts one buffer (BUFx16f or BUFx24) between each gate and its pin and sizes the gate down to ICGx1 or ICGx2, which leaves at most 23.0 ps of slew at the pin at SS (release run r19). The root gate is sized and placed in the same step, and after the tree it is fed from the root buffer and drives the first level of its tree as ICGx8DC. The gate's setup at SS (60 to 100 ps) is longer than the macro's 50 ps and the gate sits early in the tree, so an enable straight from the requesters' logic and the arbitration, as in release 1.2, fails at 833 ps (the Gram store's first gate by about 88 ps in release 1.2's database). With the register, the gate's enable path is a clock-to-output, the OR with the reset and the wire to the gate, and the requesters' logic ends at a flop's setup.

- Reset in mid-traffic. The gates open at the first core_clk edge of the stretched reset. The requesters are in reset by then, so the macros see edges with ce_in low and make no access. In the first cycle after the reset the look-ahead registers are clear and the gates are shut.
- Scan shift. scan_en opens every gate, so the macros see the shift clock and their contents are not kept across a shift.

The SRAM gate checker, bound into the clock-gate cell and watching the six gates by name, fails a run on any macro clock edge in a cycle whose enable is low while neither the reset nor scan_en holds the gate open, and on any macro clock edge in the workload's idle window. The look-ahead checker, bound into the same cells and the macros, compares each gate's enable with its macro's ce_in at every edge of the gated core clock outside the core reset and scan_en, and fails a run on any cycle in which they differ, so a look-ahead that is late, early or a superset of the accesses is caught even where the data would not show it. make check-sram-gates runs both over every bench run. The root gate checker fails the workload on any gated core_clk edge in the idle window. All three run as extra benches of sign-off, so its mutant runs, which read a flattened netlist, see them.

Floorplan
---------

The die was sized at RTL freeze from the synthesized cells, flops counted as their scan twins, the tap cells and the 7,022 um2 of the six SRAMs, at 54% utilization over the whole core as the tools measure it, and an aspect of 1.2:1. That gave 222.372 x 185.220 um (run r09), and the outline is now fixed. The floorplan stage takes it as given and reports the utilization that the netlist gives inside it, so a later change that adds cells raises utilization rather than the die. The floorplan check holds the outline and bounds the utilization at 70%, the bound that it also holds the placed design to.

- Keep-out: the south-east square, a quarter of the east edge on a side (46.3 um), with no rows and a routing blockage on M1 to M4. Power straps on M5 and above may cross it.
- Factor and Gram stores (fakeram_256x128, 16.7 x 84.0 um each): two face-to-face pairs flush with the south edge, the Gram pair against the keep-out's west side and the factor pair back to back with it. The left macro of each pair is mirrored so that both face a 12 um channel that holds the wrapper's read registers. The rest of the south edge, about 87 um, is the west band.
- Metric store (fakeram_256x64, 16.7 x 42.0 um each): both macros stacked flush with the east edge above the keep-out, unmirrored, with their pins facing the MI mapper and selector to the west.
- Pins: est\_ and scan\_ on the west edge, rpt\_ on the north edge's east half, cfg\_ on its west half, the clocks and resets on the north edge with core_clk near the middle.
- Layers: signals on M1 to M7. Power uses M1 and M2 rails, M5, M6 and M7 straps (the M7 straps join M6 to the M8 mesh), and an M8 and M9 mesh whose M9 straps are the block's supply pins, with M5 straps over each SRAM joining its M4 supply pins.

Data run from the estimator pins on the west edge through the front end in the west band and above the factor pair, to the hypothesis engines above the Gram pair, and leave from the MI mapper and selector in the north-east under the rpt\_ pins. No operand path passes the keep-out.

Scan
----

Full scan uses the ASAP7 SDFH flops, which have only QN, so every flop of a chain inverts and a chain inverts from scan_in to scan_out when its length is odd. There are 16 chains: 15 on core_clk and one on cfg_clk, so no chain mixes clocks. Flops are swapped after the floorplan and stitched by location after a first global placement, and no chain ends on a synchronizer's first stage. scan_en drives the clock gates' test inputs and the scan multiplexers through a buffer tree. The project's scan shift simulation flushes every chain.

Spare cells
-----------

The block carries spare cells so that a later fix can be made in metal alone. They stand in clusters of 18 LVT cells on a grid over the standard-cell rows. Each cluster holds the same mix, and its own TIELOx1 ties every input of the cluster except the flops' SE, SI and CLK. Gate outputs are left open. The kit has no 2:1 multiplexer, so an AO22 with one of the cluster's inverters on the select stands in for one.

.. list-table:: Mix of a cluster
   :header-rows: 1

   * - kind
     - cell
     - count
   * - flop
     - SDFHx1_ASAP7_75t_L
     - 2
   * - nand2, nor2
     - NAND2x1_ASAP7_75t_L, NOR2x1_ASAP7_75t_L
     - 2 each
   * - and2, or2
     - AND2x2_ASAP7_75t_L, OR2x2_ASAP7_75t_L
     - 1 each
   * - inv
     - INVx1_ASAP7_75t_L
     - 3
   * - buf
     - BUFx2_ASAP7_75t_L
     - 2
   * - xor2
     - XOR2x1_ASAP7_75t_L
     - 1
   * - mux
     - AO22x1_ASAP7_75t_L
     - 1
   * - aoi22, oai22
     - AOI22x1_ASAP7_75t_L, OAI22x1_ASAP7_75t_L
     - 1 each
   * - tie
     - TIELOx1_ASAP7_75t_L
     - 1

A spare cell is named spare_cNN_<kind><i>, where NN is the cluster's two-digit index, counted from south to north and then west to east, and i counts from 0 within the kind. The tie is spare_cNN_tie and drives the net spare_cNN_low.

The flow places the clusters after the first global placement, before the chains are stitched and the clock tree is built. The base grid has a pitch of 25 um, with its points at 12.5 um and every 25 um after in both directions. A cluster stands at a point where it fits on the rows within 5 um of it, at least 1 um (the macro halo) from every macro and from the keep-out, and clear of the tap cells. Fixes land mostly in the control units, so the grid is tightened to 12.5 um there: each unit gets its clusters at the free points of the finer grid nearest the median of its cells after the first placement. A unit of fewer cells than a cluster holds takes the mean of its cells and of the cells on their data pins instead, because the timing-driven placement pulls so few cells towards their drivers and loads.

.. list-table:: Spare-cell table
   :header-rows: 1

   * - item
     - value
   * - clusters
     - 57: 47 on the 25 um grid and 10 on the 12.5 um grid
   * - cells
     - 1,026, of which 114 are flops (1.0% of the synthesized cells)
   * - dense clusters
     - 2 by the hypothesis dispatch, and 1 each by report control, the report formatter, the register file, the register port, the front sequencer and the look-ahead registers of the factor, Gram and metric store wrappers
   * - behind the root gate
     - 53 clusters, 106 flops, in chains 0 to 14
   * - free core_clk
     - the 2 clusters nearest the wake logic, 4 flops, in chains 0 to 14
   * - cfg_clk
     - the 2 clusters nearest the register port, 4 flops, in chain 15

Each cell is placed on a site of its row, in the row's orientation, with status FIXED, so that neither placement, repair nor the clock tree moves it. The gates, the ties and the tie nets are dont_touch, so no repair resizes, buffers or removes them. The flops are not, because the tree builder must reconnect their clock pins and is refused on a dont_touch cell. A metal-only change therefore clears dont_touch on a gate and on its tie net before it reconnects the gate's pins. The threshold swap leaves every cell named spare\_ at LVT, since a metal-only change can neither resize nor re-threshold it.

The spare flops are scan flops of the chains of their own clock. They are stitched by location with the rest, their SE comes from the scan enable tree, and they shift like every SDFH, inverting through QN. In capture each loads the tied-low D. The flops behind the root gate shift because scan_en holds the gate open, and the flops on the free core_clk share chains 0 to 14 with the always-on registers. The wake logic is only six flops, and the timing-driven placement can carry them more than a grid pitch from where the first placement put them, so the placement stage chooses the two free core_clk clusters again, nearest the wake logic's final median, and moves the clock pins of the flops that change between the free and the gated clock. Both shift in chains 0 to 14, so the chains stay as stitched.

At idle the gated flops and every spare gate cost only leakage, 7.6 uW for the 1,026 cells at SS (0.8 uW at TT). The 4 flops on the free core_clk and the 4 on cfg_clk see every clock edge, which costs 4.4 uW and 0.9 uW of clock-pin power at SS at 833 ps and 4 ns (5.4 and 1.1 uW at TT). With the leakage that is about 13 uW at SS, 0.6% of release 1.3's idle power of 2.0 mW. While the core runs, the 106 gated flops see every edge too and add about 0.12 mW at SS. These figures are a power report on the routed spare-cell layout before the threshold swap, with its extracted parasitics and every net but the clocks held still.

The floorplan check holds the placed design to this table: the count of clusters and cells, the mix and names of every cluster, LVT cells with FIXED status, every cluster within 5.2 um of a grid point and no two at one point, 47 on the base grid and at least the given number within 25 um of each control unit's median, clear of the halos and the keep-out, inputs on the cluster's tie net with nothing else on it, gate outputs open, each cluster's flops on one clock traced to its port (through the root gate and no other gate, or ungated for the free core_clk and cfg_clk clusters, which lie within 25 um of their unit), and each flop in a chain of its clock.

Gram answers after a stop
-------------------------

The dispatch reads one Gram word at a time and waits for it (read_waiting). An abort, report_begin or a reset stops the dispatch and clears read_waiting, but a read granted in that cycle or still waited for in it is answered by the store all the same. Up to release 1.3 the dispatch dropped such an answer only because the store answers two cycles after the grant and a restart takes at least three, so no new read can be waiting when it arrives.

The dispatch makes the drop hold by its own state, whatever the store's latency. It counts the answers owed for grants before the last cycle and registers the last cycle's grant. An answer is taken only while one answer is owed and no grant came in the last cycle, since only the last grant can be waited for and the store answers in grant order. That condition is registered (answer_ready), so gram_rvalid meets one gate more than in release 1.3. Every use of gram_rvalid in the dispatch takes the qualified answer: the bank loads, read_waiting, loaded and the Gram read of the next cycle. A reset clears the count, the grant register and answer_ready, as the store's reset drops its answers in flight.

.. list-table:: Registers of the answer count (hypothesis_dispatch, on the unit clock)
   :header-rows: 1

   * - register
     - next value
     - reset
   * - owed[1:0]
     - owed + granted_last - gram_rvalid
     - 0
   * - granted_last
     - the grant of this cycle (gram_rd_req and gram_rd_grant)
     - 0
   * - answer_ready
     - owed's next value is 1 and no grant in this cycle
     - 0

Grants lie at least two cycles apart across a stop, so at most one answer is owed for every two cycles of the store's latency, and two bits hold the count for a store of up to six cycles. The registers run on the dispatch's unit clock, behind the root gate, and not on its control clock, which stops with the dispatch while answers may still be owed. The root gate's 16-cycle hold-over covers the store's two cycles.

RTL freeze
----------

The RTL was frozen at commit 3d9fe7b. Any later change needs a reason from a report, a review or a failing test. Three have been made since:

- The MI table's contents take out the log2 line's overstatement (design review R18, the model's tests against an exact log2).
- The factor word's unread clamp flag is dropped (design review R23).
- The stream input's capture register and control clock stop while the block waits for input (the idle power breakdown of run r11, design review R24).

Release 1.1 changed the frozen RTL only through patches that make applied to a copy. They added the SRAM clock gates to the store wrapper (design review R25). Release 1.2 changes rtl/ itself: the SRAM clock gates move into the store wrapper, and the root clock gate, its wake logic and the always-on registers go in (design review P1 to P4). Release 1.3 drives each SRAM clock gate from a register of its macro's next-cycle enable, with each requester's request of the next cycle (design review S2). Release 1.5 takes the dispatch's count of Gram answers owed into rtl/ (design review K1), flags est_last on the 4th beat of a channel group before N-1 as code 3, and ends an access withdrawn at a cfg reset without cfg_ack (design review R9). Release 1.6 reads the withdrawal from cfg_req as sampled at the edge as well, so that a request withdrawn in the cycle before its acknowledge gets no cfg_ack either.

At freeze, with MAC_LANES = 3, synthesis gives 99,664 cells and 14,737 registers (run r09). Counted as the tools count them, the cells with their flops as scan twins, the taps and the six SRAMs come to 54% of a core of 222.372 x 185.220 um (1.2:1, 41,188 um2), which is the block's outline. The keep-out is 46.305 um on a side, a quarter of the east edge.

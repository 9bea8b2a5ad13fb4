Goldfinch-RDP interface and implementation rules
================================================

This page fixes the ports, wrappers, numerics, frame sequencing and register map that the RTL, the reference model and the testbench share. It is the first draft of the specification and will be split into the plan and the interface reference.

The RTL is SystemVerilog under rtl/ (top, tile, xform, common), one module per file named after it, one statement per line. Own SRAM models are in sim/, the reference model in model/, generated vectors in tests/cases/, the top-level testbench in tb/ and unit tests in tests/unit/.

Synchronous active-high internal reset ``rst`` derived from active-low ``rst_n`` ports; no async resets anywhere.

Clocks and resets
-----------------

core_clk 941 ps, fabric_clk 2.0 ns async. core_rst_n / fabric_rst_n async at pins -> two-flop synchronizer
(sync_2ff wrapper, plain flops, no async reset) -> synchronous reset in its domain. Top pipelines synchronized
core reset (one register stage per partition, reset value asserted) to each partition's rst_n.

Wrappers (rtl/common)
---------------------

- sram_sp_256x64(clk, ce, we, addr[7:0], wdata[63:0], rdata[63:0]) -> fakeram_256x64 (rd_out, addr_in, we_in, wd_in, clk, ce_in).
  Read: ce=1,we=0 at edge t -> rdata valid after edge t (captured by a register at edge t+1).
- sram_tp_64x64(clk, wen, waddr[5:0], wdata[63:0], ren, raddr[5:0], rdata[63:0]) -> fakeregfile_64x64
  (wclk, rclk both = clk, wen_in, waddr_in, wdata_in, wmask_in = all ones, ren_in, raddr_in, rdata_out).
- sram_tp_32x46: same with 5-bit addresses, 46-bit data -> fakeregfile_32x46.
- clock_gate(clk, enable, test_enable, gclk) -> ICGx1_ASAP7_75t_L (CLK, ENA, SE, GCLK); test_enable = scan_en.
- sync_2ff #(RESET_VALUE)(clk, rst, d, q): two plain flops; rst (synchronous, may be 0) loads RESET_VALUE.
- reset_sync(clk, rst_n_in, rst): two plain flops sampling the pin; rst = !second stage. (no reset of its own)
Own simulation models in sim/: fakeram_256x64.sv, fakeregfile_64x64.sv, fakeregfile_32x46.sv. Plain write;
read output registered; when not read-enabled in a cycle (ce=0, or we=1 for the single-port; ren=0 for two-port)
the output becomes X after that edge. Same port names as the kit's LEF.

Top ports (goldfinch)
---------------------

core_clk, fabric_clk, core_rst_n, fabric_rst_n, scan_en, scan_in[87:0], scan_out[87:0];
in_valid, in_ready, in_data[63:0], in_sof, in_beam[5:0];
rpt_valid, rpt_ready, rpt_data[63:0];
ahb_hsel, ahb_haddr[11:0], ahb_htrans[1:0], ahb_hwrite, ahb_hsize[2:0], ahb_hburst[2:0], ahb_hprot[3:0],
ahb_hwdata[31:0], ahb_hready, ahb_hreadyout, ahb_hrdata[31:0], ahb_hresp.
Scan: scan_in[15:0] -> u_xform, scan_in[16*(t+1)+15 : 16*(t+1)] -> u_tile t, scan_in[87:80] top's own chains.
In RTL the partition scan_out ports are tied 0 inside the partitions; top passes them through; top's own scan_out[87:80] tied 0.
in_data: [15:0] sample I, [31:16] sample Q, [47:32] reciprocal I, [63:48] reciprocal Q, all signed.

range_xform ports
-----------------

core_clk, rst_n, scan_en, scan_in[15:0], scan_out[15:0]; in_* as top;
frm_cfg_ready (core has configuration since core reset), frm_hold (do not accept a new in_sof),
frm_ifft_scale[6:0], frm_alpha[2:0], frm_clear, frm_rank[4:0], frm_scale[7:0], frm_limit[11:0] (current config, latched at accepted in_sof);
rng_valid, rng_data[31:0] ({Q,I}, 16 bits each), rng_bin[6:0] (true range bin), rng_sym[4:0], rng_sof (first output of frame),
rng_beam[5:0], rng_alpha[2:0], rng_clear, rng_rank[4:0], rng_scale[7:0], rng_limit[11:0] (valid with rng_sof);
sts_sof_taken, sts_frame_end, sts_drop, sts_sof_err (one-cycle pulses), sts_busy.

bank_tile ports (parameter CFAR_WINDOW = 16, even, 12..24)
----------------------------------------------------------

core_clk, rst_n, scan_en, scan_in[15:0], scan_out[15:0], tile_id[1:0];
smp_valid, smp_data[31:0], smp_bin[4:0] (local bin = bin>>2), smp_sym[4:0], smp_sof, smp_beam[5:0], smp_alpha[2:0], smp_clear;
frm_dop_start (pulse), frm_cfar_start (pulse), frm_map_sel (map buffer read by CFAR/bank service), frm_issue (global issue enable),
frm_rank[4:0], frm_scale[7:0] (held during CFAR);
lrq_valid, lrq_addr[7:0], lrq_bank[1:0], lrq_lane[1:0]; lrs_valid, lrs_data[15:0];
brq_valid, brq_addr[7:0], brq_lane[1:0]; brs_valid, brs_data[15:0], brs_lane[1:0];
det_valid, det_data[43:0] = {range[6:0], doppler[4:0], threshold[15:0], magnitude[15:0]}, det_eof (lane finished frame);
sts_ct_done (own last sample of a frame written), sts_ctrd_done (Doppler finished reading CT buffer),
sts_map_done (map buffer written), sts_cfar_done (lane issued and retired all cells) - pulses.

Map read path (8 cycles, fixed)
-------------------------------

Edge0 tile k lrq_ register; edge1 top request crossbar register; edge2 tile b brq_ input register drives SRAM pins;
edge3 SRAM; edge4 read data register beside SRAM; edge5 brs_ output register (field brq_lane selected);
edge6 top return crossbar register (routed by brs_lane); edge7 tile k lrs_ input register; edge8 window input.
Cell (d, r): bank r mod 4, address (r>>2)*8 + (d mod 8), field d/8 (= lane k) -> bits [16*k +: 16].

Numerics (bit-exact, model = reference)
---------------------------------------

round_shift(v,k) = (v + (k>0 ? 1<<(k-1) : 0)) >> k (arithmetic). sat_w clamps to [-2^(w-1), 2^(w-1)-1].
recip_mult: pr = sat32(si*ri - sq*rq), pi = sat32(si*rq + sq*ri).
FFT (DIF radix-2^2, natural in, bit-reversed out, N=2^n): vector x, stages s=1..n, span h_s = N/2^s.
Stage s: for each block of 2h, j<h: a=x[j], b=x[j+h]; x[j]=a+b; x[j+h]=a-b.
  Odd stage s (stage A of a pair, s<n): after the butterfly, element at block position p with p>=h and (p-h)>=h/2 is rotated
  by -j (forward FFT: (r,i)->(i,-r)) or +j (inverse: (r,i)->(-i,r)). Then every element: sat_w(round_shift(., sh_s)).
  Even stage s (stage B): butterfly, sat_w(round_shift(., sh_s)); then twiddle with block size M=2*h_{s-1}=4h:
  position p in block of M, q=p div h, j0 = p mod h, e = j0*[0,2,1,3][q]; if e != 0: multiply by
  (c + i*sn) with c=round(cos(2pi e/M)*16384), sn = -round(sin(2pi e/M)*16384) (forward) or +round(...) (inverse),
  Python round() half-even is NOT used: use floor(x*16384+0.5). product (full precision) -> sat_w(round_shift(.,14)).
  Last stage when n odd (span 1): butterfly, scaling, no twiddle. Output position m holds bin bitrev_n(m).
Range IFFT (n=7, inverse): w=23 all stages; sh_1 = 10 + S[0], sh_s = S[s-1] (S = ifft_scale bits); output to 16 bits:
  sat16(round_shift(v,7)). Input = recip_mult product (32-bit).
Doppler FFT (n=5, forward): input 16-bit, stage s width w_s = 16+s, sh_s = 0. Output 21-bit.
Clutter: per beam position p (6 bits) and local bin: y = sat16(x - B); B' = B + ((x - B) >> alpha) (arith, per component).
  Unseen position: at symbol 0 B := x first (so y=0). Position marked seen at the tile's end of that frame.
  smp_clear (frame flag): all marks cleared at that frame's start, before use.
Magnitude: mag = min(65535, (max(|I|,|Q|) + (min(|I|,|Q|) >> 2)) >> 4) on the 21-bit Doppler output.
Map: map[d][r] for Doppler bin d (0..31) and range bin r (0..127).
CFAR (W = CFAR_WINDOW, half G=W/2+2): lane k handles rows d = 8k..8k+7 in order, and r increasing.
  For cut c in 0..127: references c-G..c-3 and c+3..c+G (W cells); outside 0..127 = 0xFFFF (padding, no read), p = padded count.
  rank_eff = clamp(rank,1,W); k_eff = min(rank_eff, W-p); T = k_eff-th smallest reference (1-based).
  Detect if mag[c]*16 > scale*T (scale unsigned 8 bits, 4.4 fixed point). Record threshold = T, magnitude = mag[c].
  Scan r = 0..129+W/2 per row (cut = r - G); CFAR work 8*(130+W/2) cycles plus pipeline.

Frames, sequencing, configuration
---------------------------------

Frame = 4096 accepted samples: 32 symbols x 128 subcarriers, symbol-major. Accepted sample with in_sof while idle starts a frame
(in_beam read then). While idle, samples without in_sof are accepted and dropped (sts_drop). in_sof inside a frame: sts_sof_err, sample used as data.
IFFT advances only on accepted samples; drain with in_ready low after a frame's last sample when no next in_sof waits (outputs past frame discarded).
in_ready low in reset, until the configuration has arrived twice after core reset (frm_cfg_ready), and at a frame boundary while frm_hold.
frm_hold (frame_seq): high while any tile has not finished reading (sts_ctrd_done) the CT buffer of frame N-2, when frame N would start.
Doppler of frame F in tile t starts (frm_dop_start) when tile t's CT of F is done and CFAR of F-2 is done. CFAR of F starts when all
four tiles' map of F is done and CFAR of F-1 is done. Tiles toggle CT write buffer on own smp_sof; Doppler toggles its read buffer and
map write buffer per dop start. All phase toggles reset to 0.
Configuration: fabric register file -> core by a four-phase req/ack crossing that runs continuously (a new transfer whenever idle),
data from a holding register without reset loaded only when req and synchronized ack are both low; source ack synchronizer resets to 1,
sink req synchronizer to 0. Status crosses back the same way into snapshot registers (all counters from one core cycle).
frm_clear: CTRL write of 1 toggles a bit in the config word; core side sets a pending flag on a change; taken by the next accepted in_sof (sts_sof_taken clears it).
Report merge: per-lane queues; round robin one record a cycle; per frame the first DET_LIMIT detections are emitted, later ones counted
(discarding up to four a cycle); frame-end record after all four det_eof and their detections. frm_issue low when any lane queue
lacks room for its in-flight cells. Report FIFO (64 deep, sram_tp_64x64) then rpt_valid/ready.
Record: detection = {2'b01, beam[5:0], doppler[4:0], range[6:0], frame[11:0], threshold[15:0], magnitude[15:0]};
frame end = {2'b10, beam[5:0], detections[11:0], frame[11:0], dropped[15:0], 16'h0}. Frame number counts accepted frames since core reset, from 0.

AHB register map (fabric_clk, 4 KB window, word registers)
----------------------------------------------------------

0x000 ID RO 0x4746_0100; 0x004 CTRL W: bit0 clutter clear (reads 0); 0x008 CFAR RW [4:0] rank (default 12), [15:8] scale (default 0x30);
0x00C CLUTTER RW [2:0] alpha (default 3); 0x010 IFFT RW [6:0] scale bits (default 0x7F); 0x014 DET_LIMIT RW [11:0] (default 3839; a write above 3839 stores 3839);
0x018 STATUS RO [0] core configuration applied; 0x020 FRAMES RO [15:0]; 0x024 IN_DROPS RO; 0x028 SOF_ERRORS RO; 0x02C DET_DROPS RO.
Byte/halfword writes change only their lanes; hsize > word, misaligned, unmapped address, or a write to an RO register -> two-cycle ERROR.
IDLE/BUSY -> OKAY. While the internal fabric reset is asserted, ahb_hreadyout is low; the manager holds its address phase, taken once the reset ends.

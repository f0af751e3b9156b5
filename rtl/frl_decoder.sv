// HDMI 2.1 FRL packet decoder and audio-packet trigger.
module frl_decoder #(
  parameter int TRIG_PATTERNS = 9
) (
  // CHARACTER BUS
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic [63:0] frl_data,
  input  logic [3:0]  frl_valid,

  // CAPTURE STREAM
  output logic [63:0] cap_tdata,
  output logic        cap_tvalid,
  input  logic        cap_tready,
  output logic        cap_tlast,
  output logic        cap_tid,

  // TRIGGER
  output logic        trig_out,
  output logic [1:0]  trig_phase,

  // APB
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // TEST
  input  logic        scan_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // CLOCKS AND RESETS
  logic        core_clk;
  logic        div2_clk;
  logic        div4_clk;
  logic        apb_clk;
  logic        core_rst;
  logic        apb_rst;
  logic        div2_next;
  logic        div4_next;

  // FRONT END
  logic        realign;
  logic        group_valid;
  logic        group_front;
  logic [63:0] group_data;
  logic [2:0]  overflow_count;
  logic        locked;
  logic        payload_valid;
  logic        payload_front;
  logic [63:0] payload_data;
  logic [1:0]  payload_type;
  logic [4:0]  payload_index;
  logic        lock_loss;
  logic        reserved_group;

  // CLASSIFIER
  logic        video_valid;
  logic [63:0] video_data;
  logic        video_flush;
  logic        island_valid;
  logic        island_front;
  logic [63:0] island_data;
  logic        island_first;
  logic        island_last;
  logic        run_break;

  // VIDEO PATH
  logic [1:0]   stream_wclk;
  logic [1:0]   stream_wen;
  logic [6:0]   stream_waddr;
  logic [127:0] stream_wdata;
  logic [8:0]   stream_wptr;
  logic         video_word_written;
  logic         video_word_dropped;

  // ISLAND PATH
  logic [287:0] handoff_packet_0;
  logic [287:0] handoff_packet_1;
  logic [31:0]  handoff_time_0;
  logic [31:0]  handoff_time_1;
  logic [1:0]   handoff_toggle;
  logic         island_trunc;
  logic [31:0]  time_count;
  logic         corrected_valid;
  logic [23:0]  corrected_header;
  logic [223:0] corrected_sub;
  logic [31:0]  corrected_time;
  logic         header_corrected;
  logic         header_uncorrectable;
  logic [3:0]   sub_corrected;
  logic [3:0]   sub_uncorrectable;
  logic         packet_seen;
  logic         packet_corrected_any;
  logic         packet_uncorrectable_any;
  logic         packet_wclk;
  logic         packet_wen;
  logic [5:0]   packet_waddr;
  logic [63:0]  packet_wdata_0;
  logic [63:0]  packet_wdata_1;
  logic [63:0]  packet_wdata_2;
  logic [63:0]  packet_wdata_3;
  logic [63:0]  packet_wdata_4;
  logic [6:0]   packet_wptr;
  logic         packet_dropped;

  // TRIGGER AND REGISTERS
  logic                     reg_write;
  logic [11:0]              reg_addr;
  logic [31:0]              reg_wdata;
  logic [31:0]              reg_rdata;
  logic [TRIG_PATTERNS-1:0] pattern_enable;
  logic                     trigger_event;
  logic                     video_en;
  logic                     packet_en;

  // CAPTURE DRAIN
  logic [63:0] stream_rdata_0;
  logic [63:0] stream_rdata_1;
  logic [63:0] stream_rdata_2;
  logic [63:0] stream_rdata_3;
  logic [63:0] packet_rdata_0;
  logic [63:0] packet_rdata_1;
  logic [63:0] packet_rdata_2;
  logic [63:0] packet_rdata_3;
  logic [63:0] packet_rdata_4;
  logic [3:0]  stream_rclk;
  logic [3:0]  stream_ren;
  logic [6:0]  stream_raddr;
  logic [8:0]  stream_rptr;
  logic [4:0]  packet_rclk;
  logic [4:0]  packet_ren;
  logic [5:0]  packet_raddr;
  logic [6:0]  packet_rptr;

  // Chains are stitched after placement, so the scan inputs are not read here.
  assign scan_out = 8'b0;

  // CLOCKS AND RESETS
  clock_reset u_clock_reset (
    .clk_core   (clk_core),
    .pclk       (pclk),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .rst_core_n (rst_core_n),
    .presetn    (presetn),
    .core_clk   (core_clk),
    .div2_clk   (div2_clk),
    .div4_clk   (div4_clk),
    .apb_clk    (apb_clk),
    .core_rst   (core_rst),
    .apb_rst    (apb_rst),
    .div2_next  (div2_next),
    .div4_next  (div4_next),
    .trig_phase (trig_phase)
  );

  // FRONT END
  lane_deskew u_lane_deskew (
    .core_clk       (core_clk),
    .core_rst       (core_rst),
    .test_mode      (test_mode),
    .frl_data       (frl_data),
    .frl_valid      (frl_valid),
    .realign        (realign),
    .lock_loss      (lock_loss),
    .group_valid    (group_valid),
    .group_front    (group_front),
    .group_data     (group_data),
    .overflow_count (overflow_count)
  );

  framer u_framer (
    .core_clk       (core_clk),
    .core_rst       (core_rst),
    .test_mode      (test_mode),
    .group_valid    (group_valid),
    .group_front    (group_front),
    .group_data     (group_data),
    .realign        (realign),
    .locked         (locked),
    .payload_valid  (payload_valid),
    .payload_front  (payload_front),
    .payload_data   (payload_data),
    .payload_type   (payload_type),
    .payload_index  (payload_index),
    .lock_loss      (lock_loss),
    .reserved_group (reserved_group)
  );

  classifier u_classifier (
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .locked        (locked),
    .payload_valid (payload_valid),
    .payload_front (payload_front),
    .payload_data  (payload_data),
    .payload_type  (payload_type),
    .payload_index (payload_index),
    .video_valid   (video_valid),
    .video_data    (video_data),
    .video_flush   (video_flush),
    .island_valid  (island_valid),
    .island_front  (island_front),
    .island_data   (island_data),
    .island_first  (island_first),
    .island_last   (island_last),
    .run_break     (run_break)
  );

  // VIDEO PATH
  video_packer u_video_packer (
    .core_clk           (core_clk),
    .div2_clk           (div2_clk),
    .core_rst           (core_rst),
    .test_mode          (test_mode),
    .video_valid        (video_valid),
    .video_data         (video_data),
    .video_flush        (video_flush),
    .video_en           (video_en),
    .stream_rptr        (stream_rptr),
    .stream_wclk        (stream_wclk),
    .stream_wen         (stream_wen),
    .stream_waddr       (stream_waddr),
    .stream_wdata       (stream_wdata),
    .stream_wptr        (stream_wptr),
    .video_word_written (video_word_written),
    .video_word_dropped (video_word_dropped)
  );

  // ISLAND PATH
  island_gather u_island_gather (
    .core_clk         (core_clk),
    .core_rst         (core_rst),
    .test_mode        (test_mode),
    .island_valid     (island_valid),
    .island_front     (island_front),
    .island_data      (island_data),
    .island_first     (island_first),
    .island_last      (island_last),
    .run_break        (run_break),
    .handoff_packet_0 (handoff_packet_0),
    .handoff_packet_1 (handoff_packet_1),
    .handoff_time_0   (handoff_time_0),
    .handoff_time_1   (handoff_time_1),
    .handoff_toggle   (handoff_toggle),
    .island_trunc     (island_trunc),
    .time_count       (time_count)
  );

  bch_correct u_bch_correct (
    .div4_clk                 (div4_clk),
    .core_rst                 (core_rst),
    .handoff_packet_0         (handoff_packet_0),
    .handoff_packet_1         (handoff_packet_1),
    .handoff_time_0           (handoff_time_0),
    .handoff_time_1           (handoff_time_1),
    .handoff_toggle           (handoff_toggle),
    .corrected_valid          (corrected_valid),
    .corrected_header         (corrected_header),
    .corrected_sub            (corrected_sub),
    .corrected_time           (corrected_time),
    .header_corrected         (header_corrected),
    .header_uncorrectable     (header_uncorrectable),
    .sub_corrected            (sub_corrected),
    .sub_uncorrectable        (sub_uncorrectable),
    .packet_seen              (packet_seen),
    .packet_corrected_any     (packet_corrected_any),
    .packet_uncorrectable_any (packet_uncorrectable_any)
  );

  packet_writer u_packet_writer (
    .div4_clk             (div4_clk),
    .core_rst             (core_rst),
    .test_mode            (test_mode),
    .corrected_valid      (corrected_valid),
    .corrected_header     (corrected_header),
    .corrected_sub        (corrected_sub),
    .corrected_time       (corrected_time),
    .header_corrected     (header_corrected),
    .header_uncorrectable (header_uncorrectable),
    .sub_corrected        (sub_corrected),
    .sub_uncorrectable    (sub_uncorrectable),
    .packet_en            (packet_en),
    .packet_rptr          (packet_rptr),
    .packet_wclk          (packet_wclk),
    .packet_wen           (packet_wen),
    .packet_waddr         (packet_waddr),
    .packet_wdata_0       (packet_wdata_0),
    .packet_wdata_1       (packet_wdata_1),
    .packet_wdata_2       (packet_wdata_2),
    .packet_wdata_3       (packet_wdata_3),
    .packet_wdata_4       (packet_wdata_4),
    .packet_wptr          (packet_wptr),
    .packet_dropped       (packet_dropped),
    .time_count           (time_count)
  );

  // TRIGGER
  trigger #(
    .TRIG_PATTERNS (TRIG_PATTERNS)
  ) u_trigger (
    .core_clk             (core_clk),
    .div4_clk             (div4_clk),
    .core_rst             (core_rst),
    .test_mode            (test_mode),
    .corrected_valid      (corrected_valid),
    .corrected_header     (corrected_header),
    .corrected_sub        (corrected_sub),
    .corrected_time       (corrected_time),
    .header_corrected     (header_corrected),
    .header_uncorrectable (header_uncorrectable),
    .sub_corrected        (sub_corrected),
    .sub_uncorrectable    (sub_uncorrectable),
    .reg_write            (reg_write),
    .reg_addr             (reg_addr),
    .reg_wdata            (reg_wdata),
    .reg_rdata            (reg_rdata),
    .pattern_enable       (pattern_enable),
    .trigger_event        (trigger_event),
    .trig_out             (trig_out),
    .time_count           (time_count)
  );

  // CAPTURE DRAIN
  capture_drain u_capture_drain (
    .core_clk       (core_clk),
    .core_rst       (core_rst),
    .test_mode      (test_mode),
    .cap_tready     (cap_tready),
    .stream_wptr    (stream_wptr),
    .packet_wptr    (packet_wptr),
    .stream_rdata_0 (stream_rdata_0),
    .stream_rdata_1 (stream_rdata_1),
    .stream_rdata_2 (stream_rdata_2),
    .stream_rdata_3 (stream_rdata_3),
    .packet_rdata_0 (packet_rdata_0),
    .packet_rdata_1 (packet_rdata_1),
    .packet_rdata_2 (packet_rdata_2),
    .packet_rdata_3 (packet_rdata_3),
    .packet_rdata_4 (packet_rdata_4),
    .cap_tdata      (cap_tdata),
    .cap_tvalid     (cap_tvalid),
    .cap_tlast      (cap_tlast),
    .cap_tid        (cap_tid),
    .stream_rclk    (stream_rclk),
    .stream_ren     (stream_ren),
    .stream_raddr   (stream_raddr),
    .stream_rptr    (stream_rptr),
    .packet_rclk    (packet_rclk),
    .packet_ren     (packet_ren),
    .packet_raddr   (packet_raddr),
    .packet_rptr    (packet_rptr)
  );

  // REGISTERS
  apb_regs #(
    .TRIG_PATTERNS (TRIG_PATTERNS)
  ) u_apb_regs (
    .apb_clk                  (apb_clk),
    .apb_rst                  (apb_rst),
    .core_clk                 (core_clk),
    .core_rst                 (core_rst),
    .div2_clk                 (div2_clk),
    .div4_clk                 (div4_clk),
    .div2_next                (div2_next),
    .div4_next                (div4_next),
    .test_mode                (test_mode),
    .apb_psel                 (apb_psel),
    .apb_penable              (apb_penable),
    .apb_pwrite               (apb_pwrite),
    .apb_paddr                (apb_paddr),
    .apb_pwdata               (apb_pwdata),
    .apb_prdata               (apb_prdata),
    .apb_pready               (apb_pready),
    .apb_pslverr              (apb_pslverr),
    .locked                   (locked),
    .lock_loss                (lock_loss),
    .reserved_group           (reserved_group),
    .island_trunc             (island_trunc),
    .overflow_count           (overflow_count),
    .video_word_written       (video_word_written),
    .video_word_dropped       (video_word_dropped),
    .packet_seen              (packet_seen),
    .packet_dropped           (packet_dropped),
    .packet_corrected_any     (packet_corrected_any),
    .packet_uncorrectable_any (packet_uncorrectable_any),
    .trigger_event            (trigger_event),
    .reg_rdata                (reg_rdata),
    .pattern_enable           (pattern_enable),
    .video_en                 (video_en),
    .packet_en                (packet_en),
    .reg_write                (reg_write),
    .reg_addr                 (reg_addr),
    .reg_wdata                (reg_wdata)
  );

  // STREAM BUFFER
  sram_128x64 u_stream_ram_0 (
    .wclk  (stream_wclk[0]),
    .wen   (stream_wen[0]),
    .waddr (stream_waddr),
    .wdata (stream_wdata[63:0]),
    .rclk  (stream_rclk[0]),
    .ren   (stream_ren[0]),
    .raddr (stream_raddr),
    .rdata (stream_rdata_0)
  );

  sram_128x64 u_stream_ram_1 (
    .wclk  (stream_wclk[0]),
    .wen   (stream_wen[0]),
    .waddr (stream_waddr),
    .wdata (stream_wdata[127:64]),
    .rclk  (stream_rclk[1]),
    .ren   (stream_ren[1]),
    .raddr (stream_raddr),
    .rdata (stream_rdata_1)
  );

  sram_128x64 u_stream_ram_2 (
    .wclk  (stream_wclk[1]),
    .wen   (stream_wen[1]),
    .waddr (stream_waddr),
    .wdata (stream_wdata[63:0]),
    .rclk  (stream_rclk[2]),
    .ren   (stream_ren[2]),
    .raddr (stream_raddr),
    .rdata (stream_rdata_2)
  );

  sram_128x64 u_stream_ram_3 (
    .wclk  (stream_wclk[1]),
    .wen   (stream_wen[1]),
    .waddr (stream_waddr),
    .wdata (stream_wdata[127:64]),
    .rclk  (stream_rclk[3]),
    .ren   (stream_ren[3]),
    .raddr (stream_raddr),
    .rdata (stream_rdata_3)
  );

  // PACKET BUFFER
  sram_64x64 u_packet_ram_0 (
    .wclk  (packet_wclk),
    .wen   (packet_wen),
    .waddr (packet_waddr),
    .wdata (packet_wdata_0),
    .rclk  (packet_rclk[0]),
    .ren   (packet_ren[0]),
    .raddr (packet_raddr),
    .rdata (packet_rdata_0)
  );

  sram_64x64 u_packet_ram_1 (
    .wclk  (packet_wclk),
    .wen   (packet_wen),
    .waddr (packet_waddr),
    .wdata (packet_wdata_1),
    .rclk  (packet_rclk[1]),
    .ren   (packet_ren[1]),
    .raddr (packet_raddr),
    .rdata (packet_rdata_1)
  );

  sram_64x64 u_packet_ram_2 (
    .wclk  (packet_wclk),
    .wen   (packet_wen),
    .waddr (packet_waddr),
    .wdata (packet_wdata_2),
    .rclk  (packet_rclk[2]),
    .ren   (packet_ren[2]),
    .raddr (packet_raddr),
    .rdata (packet_rdata_2)
  );

  sram_64x64 u_packet_ram_3 (
    .wclk  (packet_wclk),
    .wen   (packet_wen),
    .waddr (packet_waddr),
    .wdata (packet_wdata_3),
    .rclk  (packet_rclk[3]),
    .ren   (packet_ren[3]),
    .raddr (packet_raddr),
    .rdata (packet_rdata_3)
  );

  sram_64x64 u_packet_ram_4 (
    .wclk  (packet_wclk),
    .wen   (packet_wen),
    .waddr (packet_waddr),
    .wdata (packet_wdata_4),
    .rclk  (packet_rclk[4]),
    .ren   (packet_ren[4]),
    .raddr (packet_raddr),
    .rdata (packet_rdata_4)
  );

endmodule

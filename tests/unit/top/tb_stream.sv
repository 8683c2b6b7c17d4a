// Stream interface testbench

`timescale 1ns/1ps
`default_nettype none

module tb_stream;

  logic clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;

  always #3.333 clk = ~clk;
  always #5.0 fabric_clk = ~fabric_clk;

  wire core_rst_n;
  wire core_run;
  wire stream_rst_n;

  kieserite_core_reset_sync #(.SRAM_RUN(1'b1)) u_rst_sync_core (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (1'b0),
    .rst_n_out (core_rst_n),
    .sram_run  (core_run)
  );

  kieserite_reset_sync u_rst_sync_fabric (
    .clk       (fabric_clk),
    .rst_n_in  (fabric_rst_n),
    .test_mode (1'b0),
    .rst_n_out (stream_rst_n)
  );

  int errors = 0;

  // Ingress path
  logic [31:0] s_axis_tdata = '0;
  logic        s_axis_tuser = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  wire         s_axis_tready;
  wire         in_valid;
  wire  [34:0] in_word;
  wire         in_ready;
  wire         ingress_wr_link;
  wire         ingress_wr_run;
  wire         ingress_valid;
  wire  [34:0] ingress_word;
  wire         ingress_rd_link;
  wire         ingress_rd_run;

  kieserite_stream_in u_stream_in (
    .clk           (fabric_clk),
    .rst_n         (stream_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .link          (ingress_wr_link),
    .run           (ingress_wr_run),
    .fifo_valid    (in_valid),
    .fifo_data     (in_word),
    .fifo_ready    (in_ready)
  );

  kieserite_async_fifo #(.WIDTH(35)) u_fifo_in (
    .test_mode (1'b0),
    .wr_clk   (fabric_clk),
    .wr_rst_n (stream_rst_n),
    .wr_store_run (1'b1),
    .wr_valid (in_valid),
    .wr_data  (in_word),
    .wr_ready (in_ready),
    .wr_link  (ingress_wr_link),
    .wr_run   (ingress_wr_run),
    .rd_clk   (clk),
    .rd_rst_n (core_rst_n),
    .rd_valid (ingress_valid),
    .rd_data  (ingress_word),
    .rd_ready (1'b1),
    .rd_link  (ingress_rd_link),
    .rd_run   (ingress_rd_run)
  );

  // Egress path
  logic        egress_valid = 1'b0;
  logic [34:0] egress_word = '0;
  wire         egress_ready;
  wire         egress_wr_link;
  wire         egress_wr_run;
  wire         out_valid;
  wire  [34:0] out_word;
  wire         out_ready;
  wire         egress_rd_link;
  wire         egress_rd_run;
  wire  [31:0] m_axis_tdata;
  wire         m_axis_tuser;
  wire         m_axis_tlast;
  wire         m_axis_tvalid;
  logic        m_axis_tready = 1'b0;

  kieserite_async_fifo #(.WIDTH(35)) u_fifo_out (
    .test_mode (1'b0),
    .wr_clk   (clk),
    .wr_rst_n (core_rst_n),
    .wr_store_run (core_run),
    .wr_valid (egress_valid),
    .wr_data  (egress_word),
    .wr_ready (egress_ready),
    .wr_link  (egress_wr_link),
    .wr_run   (egress_wr_run),
    .rd_clk   (fabric_clk),
    .rd_rst_n (stream_rst_n),
    .rd_valid (out_valid),
    .rd_data  (out_word),
    .rd_ready (out_ready),
    .rd_link  (egress_rd_link),
    .rd_run   (egress_rd_run)
  );

  kieserite_stream_out u_stream_out (
    .clk           (fabric_clk),
    .rst_n         (stream_rst_n),
    .run           (egress_rd_run),
    .fifo_valid    (out_valid),
    .fifo_data     (out_word),
    .fifo_ready    (out_ready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready)
  );

  // Check the hold-off of s_axis_tready
  int  link_cycles = 0;
  int  holdoffs_checked = 0;

  always @(posedge fabric_clk) begin
    if (!ingress_wr_link) begin
      link_cycles = 0;
      if (s_axis_tready) begin
        $display("%t ERROR: s_axis_tready high while a reset is seen", $time);
        errors++;
      end
    end else begin
      link_cycles++;
      if (link_cycles <= 8 && s_axis_tready) begin
        $display("%t ERROR: s_axis_tready high %0d cycles after both resets", $time, link_cycles);
        errors++;
      end
      if (link_cycles == 9 && s_axis_tvalid) begin
        holdoffs_checked++;
        if (!s_axis_tready) begin
          $display("%t ERROR: no transfer in the first cycle after the hold-off", $time);
          errors++;
        end
      end
    end
  end

  // Send input packets
  // Word data is {packet number, word index, length}, and tvalid stays high around the resets.
  int          send_packet = 0;
  int          send_index = 0;
  int          send_length = 3;
  logic        send_random = 1'b1;

  always @(negedge fabric_clk) begin
    s_axis_tvalid = !send_random || ($urandom_range(0, 9) < 7) || !s_axis_tready;
    s_axis_tdata  = {16'(send_packet), 8'(send_index), 8'(send_length)};
    s_axis_tuser  = send_packet[0];
    s_axis_tlast  = (send_index == send_length - 1);
  end

  always @(posedge fabric_clk) begin
    if (!stream_rst_n) begin
      send_index <= 0;
    end else if (s_axis_tvalid && s_axis_tready) begin
      if (send_index == send_length - 1) begin
        send_packet <= send_packet + 1;
        send_index <= 0;
        send_length <= $urandom_range(1, 6);
      end else begin
        send_index <= send_index + 1;
      end
    end
  end

  // Check the first-word marks at the core side
  int ingress_words = 0;

  always @(posedge clk) begin
    if (ingress_valid) begin
      ingress_words++;
      if (ingress_word[34] != (ingress_word[15:8] == 8'd0)) begin
        $display("%t ERROR: first mark %0b on word %0d of packet %0d", $time, ingress_word[34],
                 ingress_word[15:8], ingress_word[31:16]);
        errors++;
      end
      if (ingress_word[34] && ingress_word[33] != ingress_word[16]) begin
        $display("%t ERROR: packet kind lost on packet %0d", $time, ingress_word[31:16]);
        errors++;
      end
    end
  end

  // Write output packets from the core side
  // pause_at stops the writer in front of that word index, to leave a packet open.
  int   out_packet = 0;
  int   out_index = 0;
  int   out_length = 4;
  int   pause_at = -1;
  logic egress_random = 1'b1;

  always @(negedge clk) begin
    egress_valid = (!egress_random || ($urandom_range(0, 9) < 6)) && (out_index != pause_at);
    egress_word  = {out_index == 0, out_packet[0], out_index == out_length - 1,
                    16'(out_packet), 8'(out_index), 8'(out_length)};
  end

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      out_index <= 0;
      out_packet <= out_packet + 1;
    end else if (egress_valid && egress_ready) begin
      if (out_index == out_length - 1) begin
        out_packet <= out_packet + 1;
        out_index <= 0;
        out_length <= $urandom_range(1, 6);
      end else begin
        out_index <= out_index + 1;
      end
    end
  end

  // Check the output stream
  logic        receiving = 1'b0;
  int          receive_packet = 0;
  int          receive_index = 0;
  int          packets = 0;
  int          aborts = 0;
  logic        held = 1'b0;
  logic [33:0] held_word = '0;
  logic        tready_random = 1'b1;

  always @(negedge fabric_clk) begin
    m_axis_tready = tready_random ? ($urandom_range(0, 9) < 7) : m_axis_tready;
  end

  always @(posedge fabric_clk or negedge stream_rst_n) begin
    if (!stream_rst_n) begin
      receiving = 1'b0;
      held = 1'b0;
    end else begin
      if (held && !(m_axis_tvalid && {m_axis_tuser, m_axis_tlast, m_axis_tdata} == held_word)) begin
        $display("%t ERROR: offered word changed before it was taken", $time);
        errors++;
      end
      held = m_axis_tvalid && !m_axis_tready;
      held_word = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
      if (m_axis_tvalid && m_axis_tready) begin
        if (m_axis_tdata == 32'hFFFF_FFFF) begin
          if (!m_axis_tuser || !m_axis_tlast || !receiving) begin
            $display("%t ERROR: abort word out of place", $time);
            errors++;
          end
          aborts++;
          receiving = 1'b0;
        end else begin
          if (!receiving && m_axis_tdata[15:8] != 8'd0) begin
            $display("%t ERROR: packet %0d starts at word %0d", $time, m_axis_tdata[31:16], m_axis_tdata[15:8]);
            errors++;
          end
          if (receiving && (m_axis_tdata[31:16] != 16'(receive_packet) || m_axis_tdata[15:8] != 8'(receive_index + 1))) begin
            $display("%t ERROR: word %0d of packet %0d follows word %0d of packet %0d", $time,
                     m_axis_tdata[15:8], m_axis_tdata[31:16], receive_index, receive_packet);
            errors++;
          end
          if (m_axis_tlast != (m_axis_tdata[15:8] == m_axis_tdata[7:0] - 1)) begin
            $display("%t ERROR: tlast %0b on word %0d of %0d", $time, m_axis_tlast, m_axis_tdata[15:8], m_axis_tdata[7:0]);
            errors++;
          end
          if (m_axis_tuser != m_axis_tdata[16]) begin
            $display("%t ERROR: tuser lost", $time);
            errors++;
          end
          receive_packet = m_axis_tdata[31:16];
          receive_index = m_axis_tdata[15:8];
          receiving = !m_axis_tlast;
          packets += m_axis_tlast;
        end
      end
    end
  end

  task automatic wait_fabric(input int cycles);
    repeat (cycles) @(posedge fabric_clk);
  endtask

  // Stop the writer in front of word index of a packet of the given length
  task automatic pause_writer(input int index, input int length);
    @(negedge clk);
    pause_at = 0;
    wait_fabric(40);
    @(negedge clk);
    out_length = length;
    pause_at = index;
  endtask

  initial begin
    int aborts_before;
    int packets_before;
    int paused_packet;

    $display("tb_stream: start");
    #41;
    rst_n = 1'b1;
    #57;
    fabric_rst_n = 1'b1;
    wait_fabric(400);
    $display("tb_stream: random traffic, %0d ingress words, %0d output packets", ingress_words, packets);

    // Core reset with an open packet and the offered word held
    $display("tb_stream: core reset with an open output packet");
    pause_writer(2, 5);
    @(negedge fabric_clk);
    tready_random = 1'b0;
    m_axis_tready = 1'b0;
    wait_fabric(60);
    if (!m_axis_tvalid) begin
      $display("%t ERROR: no word held before the core reset", $time);
      errors++;
    end
    aborts_before = aborts;
    rst_n = 1'b0;
    wait_fabric(20);
    if (!m_axis_tvalid || m_axis_tdata == 32'hFFFF_FFFF) begin
      $display("%t ERROR: held word not kept through the core reset", $time);
      errors++;
    end
    pause_at = -1;
    rst_n = 1'b1;
    @(negedge fabric_clk);
    tready_random = 1'b1;
    wait_fabric(200);
    if (aborts != aborts_before + 1) begin
      $display("%t ERROR: %0d abort words after the core reset, expected 1", $time, aborts - aborts_before);
      errors++;
    end

    // Core reset with the held word carrying tlast: no abort
    $display("tb_stream: core reset after the last word of a packet");
    pause_writer(0, 3);
    wait_fabric(60);
    aborts_before = aborts;
    rst_n = 1'b0;
    wait_fabric(20);
    pause_at = -1;
    rst_n = 1'b1;
    wait_fabric(200);
    if (aborts != aborts_before) begin
      $display("%t ERROR: abort word after a closed packet", $time);
      errors++;
    end

    // Fabric reset in the middle of an output packet
    $display("tb_stream: fabric reset in the middle of an output packet");
    pause_writer(3, 6);
    wait_fabric(60);
    paused_packet = out_packet;
    packets_before = packets;
    fabric_rst_n = 1'b0;
    wait_fabric(4);
    fabric_rst_n = 1'b1;
    wait_fabric(30);
    pause_at = -1;
    wait_fabric(300);
    if (packets == packets_before) begin
      $display("%t ERROR: no packet after the fabric reset", $time);
      errors++;
    end

    // Random resets in mid-traffic
    for (int round = 0; round < 30; round++) begin
      wait_fabric($urandom_range(20, 200));
      if (round % 2 == 0) begin
        rst_n = 1'b0;
        #($urandom_range(1, 300) / 10.0);
        rst_n = 1'b1;
      end else begin
        fabric_rst_n = 1'b0;
        #($urandom_range(1, 300) / 10.0);
        fabric_rst_n = 1'b1;
      end
    end
    wait_fabric(400);

    $display("tb_stream: %0d ingress words, %0d output packets, %0d abort words, %0d hold-offs checked",
             ingress_words, packets, aborts, holdoffs_checked);
    if (errors != 0 || packets < 100 || holdoffs_checked < 10) begin
      $fatal(1, "tb_stream: FAIL (%0d errors)", errors);
    end
    $display("tb_stream: PASS");
    $finish;
  end

endmodule

`default_nettype wire

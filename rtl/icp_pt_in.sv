module icp_pt_in (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [63:0] s_pt_tdata,
  input  logic        s_pt_tdest,
  input  logic        s_pt_tvalid,
  input  logic        s_pt_tlast,
  output logic        s_pt_tready,
  output logic        q0_valid,
  input  logic        q0_ready,
  input  logic        normal_enable,
  output logic [63:0] q0_data,
  output logic        q0_last,
  output logic        q1_valid,
  input  logic        q1_ready,
  output logic [63:0] q1_data,
  output logic        q1_last
);

  localparam int DEPTH = 8;

  // skid buffer
  logic        main_valid;
  logic [63:0] main_data;
  logic        main_dest;
  logic        main_last;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_dest;
  logic        skid_last;
  logic        accept;
  logic        main_pop;
  logic        main_load;
  logic        skid_load;
  logic        skid_valid_next;
  logic [1:0]  queue_full;
  logic [1:0]  queue_push;
  logic [1:0]  queue_pop;
  logic        main_stale;
  logic        skid_stale;
  logic        main_drop;

  // abandon (interface manual, registers, NORMAL_ENABLE)
  // What is dropped follows the beats taken at the port. A clear drops every
  // tdest 0 beat that waits in the block, since each belongs to a frame whose
  // outputs are not complete. When the port has taken a frame's first beat but
  // not its tlast beat, the clear also drops every tdest 0 beat taken until
  // NORMAL_ENABLE is set again; otherwise the beats taken after the clear wait
  // in the tdest 0 queue.
  logic        enable_q;
  logic        clear;
  logic        set;
  logic        mark;
  logic        q0_drop;
  logic        drop_start;
  logic        drop_now;
  logic        taken0;
  logic        taken_last;
  logic        port_end;
  logic        port_open;
  logic        port_open_q;
  logic [6:0]  port_beam;

  assign accept    = s_pt_tvalid && s_pt_tready;
  assign main_drop = !main_dest && (main_stale || clear || q0_drop);
  assign main_pop  = main_valid && (main_drop || !queue_full[main_dest]);
  assign main_load = !main_valid || main_pop;
  assign skid_load = accept && !(main_load && !skid_valid);

  always_comb begin
    if (main_load) begin
      skid_valid_next = skid_valid && accept;
    end else begin
      skid_valid_next = skid_valid || accept;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      main_valid  <= 1'b0;
      skid_valid  <= 1'b0;
      s_pt_tready <= 1'b0;
      main_stale  <= 1'b0;
      skid_stale  <= 1'b0;
    end else begin
      if (main_load) begin
        main_valid <= skid_valid || accept;
        main_stale <= skid_valid && (skid_stale || mark);
      end else begin
        main_stale <= main_stale || mark;
      end
      if (skid_load) begin
        skid_stale <= 1'b0;
      end else begin
        skid_stale <= skid_stale || mark;
      end
      skid_valid  <= skid_valid_next;
      s_pt_tready <= !skid_valid_next;
    end
  end

  // clear: the first cycle with NORMAL_ENABLE at 0; set: the first with it at 1
  assign clear = enable_q && !normal_enable;
  assign set   = !enable_q && normal_enable;
  // beats that wait in the skid buffer at a clear, or at the set that ends a
  // drop, were taken before it and are dropped when they leave
  assign mark  = clear || (set && q0_drop);

  // the frame at the port, counting every tdest 0 beat taken up to the
  // previous cycle that is not dropped on arrival
  assign port_end   = taken0 && port_beam == 7'd127 && taken_last;
  assign port_open  = taken0 ? !port_end : port_open_q;
  assign drop_start = clear && port_open;
  assign drop_now   = (q0_drop && !normal_enable) || drop_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q    <= 1'b1;
      q0_drop     <= 1'b0;
      taken0      <= 1'b0;
      port_open_q <= 1'b0;
      port_beam   <= '0;
    end else begin
      enable_q <= normal_enable;
      if (normal_enable) begin
        q0_drop <= 1'b0;
      end else if (drop_start) begin
        q0_drop <= 1'b1;
      end
      taken0 <= accept && !s_pt_tdest && !drop_now;
      if (drop_start) begin
        port_open_q <= 1'b0;
        port_beam   <= '0;
      end else if (taken0) begin
        port_open_q <= !port_end;
        port_beam   <= port_end ? 7'd0 : port_beam + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    taken_last <= s_pt_tlast;
  end

  always_ff @(posedge clk) begin
    if (main_load) begin
      if (skid_valid) begin
        main_data <= skid_data;
        main_dest <= skid_dest;
        main_last <= skid_last;
      end else begin
        main_data <= s_pt_tdata;
        main_dest <= s_pt_tdest;
        main_last <= s_pt_tlast;
      end
    end
    if (skid_load) begin
      skid_data <= s_pt_tdata;
      skid_dest <= s_pt_tdest;
      skid_last <= s_pt_tlast;
    end
  end

  // queues by tdest
  assign queue_push[0] = main_pop && !main_dest && !main_drop;
  assign queue_push[1] = main_pop && main_dest;
  assign queue_pop[0]  = q0_valid && q0_ready;
  assign queue_pop[1]  = q1_valid && q1_ready;

  logic [1:0] queue_valid;
  logic [64:0] head0;
  logic [49:0] head1;

  for (genvar g = 0; g < 2; g++) begin : g_control
    logic [2:0] write_index;
    logic [2:0] read_index;
    logic [3:0] count;

    always_ff @(posedge clk) begin
      if (rst || (g == 0 && (q0_drop || clear))) begin
        write_index <= '0;
        read_index  <= '0;
        count       <= '0;
      end else begin
        if (queue_push[g]) begin
          write_index <= write_index + 3'd1;
        end
        if (queue_pop[g]) begin
          read_index <= read_index + 3'd1;
        end
        if (queue_push[g] && !queue_pop[g]) begin
          count <= count + 4'd1;
        end else if (queue_pop[g] && !queue_push[g]) begin
          count <= count - 4'd1;
        end
      end
    end

    assign queue_full[g]  = (count == 4'(DEPTH));
    assign queue_valid[g] = (count != 4'd0);
  end

  // Each entry has its own clock gate, opened only in the cycle that writes it, which saves the
  // hold multiplexer of every storage bit.
  logic [DEPTH-1:0][64:0] entry0;
  logic [DEPTH-1:0][49:0] entry1;

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic [1:0] write_enable;
    logic [1:0] entry_clk;
    logic [64:0] data0;
    logic [49:0] data1;

    assign write_enable[0] = queue_push[0] && (g_control[0].write_index == 3'(k));
    assign write_enable[1] = queue_push[1] && (g_control[1].write_index == 3'(k));

    for (genvar g = 0; g < 2; g++) begin : g_gate
      icp_clock_gate u_gate (
        .clk        (clk),
        .enable     (write_enable[g] || rst),
        .test_enable(scan_en),
        .gated_clk  (entry_clk[g])
      );
    end

    always_ff @(posedge entry_clk[0]) begin
      data0 <= {main_last, main_data};
    end

    // the correspondence path takes no tag, so tdest 1 entries drop it
    always_ff @(posedge entry_clk[1]) begin
      data1 <= {main_last, main_data[48:0]};
    end

    assign entry0[k] = data0;
    assign entry1[k] = data1;
  end

  assign head0 = entry0[g_control[0].read_index];
  assign head1 = entry1[g_control[1].read_index];

  assign q0_valid = queue_valid[0];
  assign q0_data  = head0[63:0];
  assign q0_last  = head0[64];
  assign q1_valid = queue_valid[1];
  assign q1_data  = {15'd0, head1[48:0]};
  assign q1_last  = head1[49];

endmodule

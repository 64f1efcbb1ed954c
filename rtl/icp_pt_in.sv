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
  input  logic        q0_drop,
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

  assign accept    = s_pt_tvalid && s_pt_tready;
  assign main_pop  = main_valid && !queue_full[main_dest];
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
    end else begin
      if (main_load) begin
        main_valid <= skid_valid || accept;
      end
      skid_valid  <= skid_valid_next;
      s_pt_tready <= !skid_valid_next;
    end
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
  assign queue_push[0] = main_pop && !main_dest && !q0_drop;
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
      if (rst || (g == 0 && q0_drop)) begin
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

module icp_collect #(
  parameter int NUM_ENGINES = 4
) (
  input  logic                                     clk,
  input  logic                                     rst,
  input  logic                                     meta_valid,
  output logic                                     meta_ready,
  input  logic [63:0]                              meta_point,
  input  logic [6:0]                               meta_beam,
  input  logic [9:0]                               meta_column,
  input  logic                                     meta_normal,
  input  logic                                     meta_last,
  input  logic [NUM_ENGINES-1:0]                   result_valid,
  output logic [NUM_ENGINES-1:0]                   result_ready,
  input  logic signed [NUM_ENGINES-1:0][2:0][23:0] result_v,
  output logic [127:0]                             m_nrm_tdata,
  output logic                                     m_nrm_tvalid,
  output logic                                     m_nrm_tlast,
  input  logic                                     m_nrm_tready
);

  localparam int DEPTH       = 8;
  localparam int ENGINE_BITS = (NUM_ENGINES > 1) ? $clog2(NUM_ENGINES) : 1;

  // carry-save reduction of up to 34 rows to two
  function automatic logic [1:0][31:0] reduce(input logic [33:0][31:0] rows, input int count);
    logic [33:0][31:0] level;
    logic [33:0][31:0] next;
    int                size;
    int                groups;
    level = rows;
    size  = count;
    for (int depth = 0; depth < 9; depth++) begin
      if (size > 2) begin
        next   = '0;
        groups = size / 3;
        for (int g = 0; g < 12; g++) begin
          if (g < groups) begin
            next[2*g]   = level[3*g] ^ level[3*g+1] ^ level[3*g+2];
            next[2*g+1] = ((level[3*g] & level[3*g+1]) | (level[3*g] & level[3*g+2]) | (level[3*g+1] & level[3*g+2])) << 1;
          end
        end
        for (int r = 0; r < 2; r++) begin
          if (r < size - 3 * groups) begin
            next[2*groups+r] = level[3*groups+r];
          end
        end
        size  = 2 * groups + (size - 3 * groups);
        level = next;
      end
    end
    return level[1:0];
  endfunction

  // Q2.21 to Q1.8, rounded and saturated
  function automatic logic signed [9:0] to_q18(input logic signed [23:0] value);
    logic signed [24:0] rounded;
    logic signed [11:0] shifted;
    rounded = 25'(value) + 25'sd4096;
    shifted = rounded[24:13];
    if (shifted > 12'sd511) begin
      return 10'sd511;
    end else if (shifted < -12'sd511) begin
      return -10'sd511;
    end
    return shifted[9:0];
  endfunction

  // window order queue
  logic [DEPTH-1:0][82:0] entry;
  logic [2:0]             write_index;
  logic [2:0]             read_index;
  logic [3:0]             count;
  logic                   push;
  logic                   pop;
  logic                   head_valid;
  logic [82:0]            head;
  logic [63:0]            head_point;
  logic [6:0]             head_beam;
  logic [9:0]             head_column;
  logic                   head_normal;
  logic                   head_last;

  assign meta_ready = (count != 4'(DEPTH));
  assign push       = meta_valid && meta_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
    end else begin
      if (push) begin
        write_index <= write_index + 3'd1;
      end
      if (pop) begin
        read_index <= read_index + 3'd1;
      end
      if (push && !pop) begin
        count <= count + 4'd1;
      end else if (pop && !push) begin
        count <= count - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_index] <= {meta_last, meta_normal, meta_column, meta_beam, meta_point};
    end
  end

  assign head_valid  = (count != 4'd0);
  assign head        = entry[read_index];
  assign head_point  = head[63:0];
  assign head_beam   = head[70:64];
  assign head_column = head[80:71];
  assign head_normal = head[81];
  assign head_last   = head[82];

  // take the head when its engine result is there, in dispatch order
  logic [ENGINE_BITS-1:0] engine;
  logic                   advance;
  logic                   take;
  logic                   take_result;

  assign take        = advance && head_valid && (!head_normal || result_valid[engine]);
  assign take_result = take && head_normal;
  assign pop         = take;

  always_comb begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      result_ready[e] = take_result && (engine == ENGINE_BITS'(e));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      engine <= '0;
    end else if (take_result) begin
      engine <= (engine == ENGINE_BITS'(NUM_ENGINES - 1)) ? '0 : engine + 1'b1;
    end
  end

  // stage 1: normal in Q1.8
  logic                  first_valid;
  logic [63:0]           first_point;
  logic [6:0]            first_beam;
  logic [9:0]            first_column;
  logic                  first_normal;
  logic                  first_last;
  logic signed [2:0][9:0] first_n;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_valid <= 1'b0;
    end else if (advance) begin
      first_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      first_point  <= head_point;
      first_beam   <= head_beam;
      first_column <= head_column;
      first_normal <= head_normal;
      first_last   <= head_last;
      for (int i = 0; i < 3; i++) begin
        first_n[i] <= head_normal ? to_q18(result_v[engine][i]) : 10'sd0;
      end
    end
  end

  // stage 2: dot product with the point, carry-save
  logic [33:0][31:0]     dot_rows;
  logic                  second_valid;
  logic [63:0]           second_point;
  logic [6:0]            second_beam;
  logic [9:0]            second_column;
  logic                  second_normal;
  logic                  second_last;
  logic signed [2:0][9:0] second_n;
  logic [1:0][31:0]      second_dot;

  always_comb begin
    dot_rows = '0;
    for (int i = 0; i < 3; i++) begin
      logic [31:0] coordinate;
      coordinate = 32'(signed'(first_point[16*i +: 16]));
      for (int k = 0; k < 9; k++) begin
        dot_rows[10*i+k] = first_n[i][k] ? (coordinate << k) : '0;
      end
      dot_rows[10*i+9] = first_n[i][9] ? ~(coordinate << 9) : '0;
      dot_rows[30+i]   = {31'd0, first_n[i][9]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      second_valid <= 1'b0;
    end else if (advance) begin
      second_valid <= first_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      second_point  <= first_point;
      second_beam   <= first_beam;
      second_column <= first_column;
      second_normal <= first_normal;
      second_last   <= first_last;
      second_n      <= first_n;
      second_dot    <= reduce(dot_rows, 33);
    end
  end

  // orientation toward the sensor and the pixel word
  logic [31:0]            dot;
  logic                   facing_away;
  logic signed [2:0][9:0] oriented;
  logic [127:0]           word;

  assign dot         = second_dot[0] + second_dot[1];
  assign facing_away = !dot[31] && (dot != 32'd0);

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      oriented[i] = facing_away ? -second_n[i] : second_n[i];
    end
  end

  assign word = {16'd0,
                 second_point[63:49],
                 second_column,
                 second_beam,
                 second_normal,
                 second_point[48],
                 oriented[2],
                 oriented[1],
                 oriented[0],
                 second_point[47:0]};

  // output skid buffer; m_nrm_tready only steers the output registers
  logic         skid_valid;
  logic [128:0] skid_data;
  logic         out_load;

  assign advance  = !skid_valid;
  assign out_load = !m_nrm_tvalid || m_nrm_tready;

  always_ff @(posedge clk) begin
    if (rst) begin
      m_nrm_tvalid <= 1'b0;
      skid_valid   <= 1'b0;
    end else begin
      if (out_load) begin
        m_nrm_tvalid <= skid_valid || (advance && second_valid);
        skid_valid   <= 1'b0;
      end else if (advance && second_valid) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      if (skid_valid) begin
        {m_nrm_tlast, m_nrm_tdata} <= skid_data;
      end else begin
        {m_nrm_tlast, m_nrm_tdata} <= {second_last, word};
      end
    end else if (advance && second_valid) begin
      skid_data <= {second_last, word};
    end
  end

endmodule

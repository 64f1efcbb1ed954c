module icp_collect #(
  parameter int NUM_ENGINES = 4
) (
  input  logic                                     clk,
  input  logic                                     rst,
  input  logic                                     scan_en,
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

  // Q2.21 to Q1.8, rounded and saturated
  function automatic logic signed [9:0] to_q18(input logic signed [11:0] value);
    logic signed [11:0] half;
    logic signed [11:0] rounded;
    half    = value >>> 1;
    rounded = half + (value[0] ? 12'sd1 : 12'sd0);
    if (rounded > 12'sd511) begin
      return 10'sd511;
    end else if (rounded < -12'sd511) begin
      return -10'sd511;
    end
    return rounded[9:0];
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

  // Each entry has its own clock gate, opened only in the cycle that writes it, which saves the
  // hold multiplexer of every storage bit.
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic        entry_clk;
    logic [82:0] data;

    icp_clock_gate u_gate (
      .clk        (clk),
      .enable     ((push && write_index == 3'(k)) || rst),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= {meta_last, meta_normal, meta_column, meta_beam, meta_point};
    end

    assign entry[k] = data;
  end

  assign head_valid  = (count != 4'd0);
  assign head        = entry[read_index];
  assign head_point  = head[63:0];
  assign head_beam   = head[70:64];
  assign head_column = head[80:71];
  assign head_normal = head[81];
  assign head_last   = head[82];

  // The head stays in the queue until its word is handed to the output stage. A normal takes
  // its engine result, then five cycles for the dot product with the point: radix-4 digits of the
  // three normal terms, most significant first, accumulated by Horner's rule.
  typedef enum logic [1:0] {
    WAIT,
    DOT,
    EMIT
  } state_t;

  state_t                 state;
  logic [2:0]             digit;
  logic [ENGINE_BITS-1:0] engine;
  logic                   take;
  logic                   take_result;
  logic                   skid_valid;
  logic signed [2:0][9:0] normal;
  logic [27:0]            dot;

  assign take        = (state == WAIT) && head_valid && (!head_normal || result_valid[engine]);
  assign take_result = take && head_normal;
  assign pop         = (state == EMIT) && !skid_valid;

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

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= WAIT;
      digit <= 3'd4;
    end else begin
      case (state)
        WAIT: begin
          digit <= 3'd4;
          if (take) begin
            state <= head_normal ? DOT : EMIT;
          end
        end
        DOT: begin
          digit <= digit - 3'd1;
          if (digit == 3'd0) begin
            state <= EMIT;
          end
        end
        default: begin
          if (pop) begin
            state <= WAIT;
          end
        end
      endcase
    end
  end

  // booth terms of one digit
  logic [2:0][27:0] term;
  logic [2:0]       term_neg;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      logic [10:0] bits;
      logic [2:0]  group;
      logic [27:0] coordinate;
      bits        = {normal[i], 1'b0};
      group       = bits[2*digit +: 3];
      coordinate  = 28'(signed'(head_point[16*i +: 16]));
      term_neg[i] = group[2];
      case (group)
        3'b001, 3'b010, 3'b101, 3'b110: term[i] = coordinate;
        3'b011, 3'b100:                 term[i] = coordinate << 1;
        default:                        term[i] = '0;
      endcase
      term[i] = term[i] ^ {28{term_neg[i]}};
    end
  end

  // 4 dot + terms, with the three negation carries in free low bits
  logic [27:0] row0;
  logic [27:0] sum1;
  logic [27:0] carry1;
  logic [27:0] sum2;
  logic [27:0] carry2;

  assign row0   = {dot[25:0], 1'b0, term_neg[0]};
  assign sum1   = row0 ^ term[0] ^ term[1];
  assign carry1 = {(row0[26:0] & term[0][26:0]) | (row0[26:0] & term[1][26:0]) | (term[0][26:0] & term[1][26:0]), term_neg[1]};
  assign sum2   = sum1 ^ carry1 ^ term[2];
  assign carry2 = {(sum1[26:0] & carry1[26:0]) | (sum1[26:0] & term[2][26:0]) | (carry1[26:0] & term[2][26:0]), term_neg[2]};

  always_ff @(posedge clk) begin
    if (take) begin
      for (int i = 0; i < 3; i++) begin
        normal[i] <= head_normal ? to_q18(result_v[engine][i][23:12]) : 10'sd0;
      end
      dot <= '0;
    end else if (state == DOT) begin
      dot <= sum2 + carry2;
    end
  end

  // orientation toward the sensor and the pixel word
  logic                   facing_away;
  logic signed [2:0][9:0] oriented;

  assign facing_away = !dot[27] && (dot != 28'd0);

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      oriented[i] = facing_away ? -normal[i] : normal[i];
    end
  end

  // output skid buffer
  logic [112:0] word;
  logic [112:0] skid_word;
  logic         skid_clk;
  logic         port_load;

  assign word = {head_last,
                 head_point[63:49],
                 head_column,
                 head_beam,
                 head_normal,
                 head_point[48],
                 oriented[2],
                 oriented[1],
                 oriented[0],
                 head_point[47:0]};

  // m_nrm_tready only steers the port registers, which stay on the free-running clock. The queue
  // and the clock gates follow the skid state alone, to keep the port input off any gate enable.
  assign port_load = !m_nrm_tvalid || m_nrm_tready;

  always_ff @(posedge clk) begin
    if (rst) begin
      m_nrm_tvalid <= 1'b0;
      skid_valid   <= 1'b0;
    end else begin
      if (port_load) begin
        m_nrm_tvalid <= skid_valid || pop;
      end
      skid_valid <= !port_load && (skid_valid || pop);
    end
  end

  icp_clock_gate u_skid_gate (
    .clk        (clk),
    .enable     (pop || rst),
    .test_enable(scan_en),
    .gated_clk  (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_word <= word;
  end

  always_ff @(posedge clk) begin
    if (port_load) begin
      {m_nrm_tlast, m_nrm_tdata[111:0]} <= skid_valid ? skid_word : word;
    end
  end

  assign m_nrm_tdata[127:112] = '0;

endmodule

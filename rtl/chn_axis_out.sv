// Output stream master with a four-entry FIFO whose head is the output register.
module chn_axis_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        out_valid,
  input  logic [2:0]  out_beam,
  input  logic [15:0] out_data,
  input  logic        m_axis_tready,
  output logic [15:0] m_axis_tdata,
  output logic [2:0]  m_axis_tid,
  output logic        m_axis_tvalid,
  output logic        drop_event
);

  localparam int DEPTH = 4;

  logic        in_valid;
  logic [18:0] in_word;        // {beam, data}

  logic [18:0] head;
  logic [18:0] entry [1:DEPTH-1];
  logic [2:0]  count;
  logic        pop;
  logic [2:0]  level;          // count after this cycle's pop
  logic        push;
  logic        drop;

  // ENTRY REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= out_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_word <= {out_beam, out_data};
  end

  // FIFO CONTROL
  // The core never waits, so a sample that finds four entries after the pop is dropped.
  assign pop = m_axis_tvalid & m_axis_tready;
  assign level = count - {2'b00, pop};
  assign push = in_valid & (level != 3'(DEPTH));
  assign drop = in_valid & (level == 3'(DEPTH));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 3'd0;
      m_axis_tvalid <= 1'b0;
      drop_event <= 1'b0;
    end else begin
      count <= level + {2'b00, push};
      m_axis_tvalid <= (level != 3'd0) | push;
      drop_event <= drop;
    end
  end

  // HEAD
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= 19'd0;
    end else if (push && level == 3'd0) begin
      head <= in_word;
    end else if (pop && count > 3'd1) begin
      head <= entry[1];
    end
  end

  assign m_axis_tid = head[18:16];
  assign m_axis_tdata = head[15:0];

  // ENTRIES BEHIND THE HEAD
  for (genvar index = 1; index < DEPTH - 1; index++) begin : g_entry
    always_ff @(posedge clk) begin
      if (push && level == 3'(index)) begin
        entry[index] <= in_word;
      end else if (pop && count > 3'(index + 1)) begin
        entry[index] <= entry[index + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push && level == 3'(DEPTH - 1)) begin
      entry[DEPTH - 1] <= in_word;
    end
  end

  // ASSERTIONS
  count_in_range: assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    count <= 3'(DEPTH));

  valid_matches_count: assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    m_axis_tvalid == (count != 3'd0));

endmodule

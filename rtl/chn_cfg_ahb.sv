// AHB-Lite slave on hclk with the hclk side of the register crossing.
module chn_cfg_ahb (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        test_mode,
  input  logic        clk_alive_h,
  input  logic        clk_alive_catch,    // falls at once with rst_n
  input  logic        hsel,
  input  logic [15:0] haddr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]  htrans,     // bit 0 only tells IDLE from BUSY
  // verilator lint_on UNUSEDSIGNAL
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  // access crossing, held while cross_request is high
  output logic        cross_request,
  output logic [3:0]  cross_target,
  output logic [8:0]  cross_address,
  output logic        cross_high,
  output logic        cross_write,
  output logic [31:0] cross_wdata,
  input  logic        cross_acknowledge,
  input  logic [31:0] response_rdata,
  input  logic        response_error,
  input  logic        response_bank,
  input  logic [2:0]  response_delay,
  // refresh crossing of the bank and delay copy
  output logic        refresh_request,
  input  logic        refresh_acknowledge,
  input  logic        refresh_bank,
  input  logic [2:0]  refresh_delay,
  // copy read by the clk side 12 clk cycles after its reset
  output logic        copy_bank,
  output logic [2:0]  copy_delay,
  output logic        copy_void
);

  localparam logic [31:0] ID_VALUE = 32'h5C4E0100;

  // Target codes shared with chn_cfg_core: bit 3 selects a table, bits 2:0 the register or owner.
  localparam logic [3:0] TARGET_BANK = 4'd1;
  localparam logic [3:0] TARGET_COS_ANA = 4'd8;
  localparam logic [3:0] TARGET_EQ_COEF = 4'd9;
  localparam logic [3:0] TARGET_ROUTE = 4'd10;
  localparam logic [3:0] TARGET_COS_SYN = 4'd11;
  localparam logic [3:0] TARGET_LATCOEF = 4'd12;

  typedef enum logic [2:0] {
    READY,
    WAIT_IDLE,
    CROSSING,
    ERROR_FIRST,
    ERROR_SECOND,
    HOLD
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        request_next;
  logic        load_access;
  logic        load_wdata;
  logic        load_local;
  logic        load_response;

  logic        acknowledge_sync;
  logic        refresh_sync;
  logic        handshake_idle;
  logic [1:0]  settle_count;
  logic        settled;
  logic        refresh_wanted;
  logic        refresh_done;
  logic        copy_write;
  logic [3:0]  copy_value;
  logic [3:0]  copy_a;
  logic [3:0]  copy_b;
  logic        copy_pointer;
  logic        copy_moving;
  logic        copy_moved;
  logic        request_shadow;
  logic        copy_busy;

  logic        accept;
  logic        is_id;
  logic        is_hstatus;
  logic        is_register;
  logic        is_cos_ana;
  logic        is_cos_syn;
  logic        is_eq_coef;
  logic        is_route;
  logic        is_latcoef;
  logic        read_only;
  logic        illegal;
  logic [3:0]  register_index;
  logic [3:0]  target;
  logic [8:0]  address;
  logic [31:0] local_rdata;

  // SYNCHRONIZERS
  chn_sync u_acknowledge_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (cross_acknowledge),
    .q     (acknowledge_sync)
  );

  chn_sync u_refresh_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (refresh_acknowledge),
    .q     (refresh_sync)
  );

  // ADDRESS DECODE
  assign accept = hsel & hready & htrans[1] & hreadyout;

  assign is_id = haddr[15:2] == 14'h0000;
  assign is_hstatus = haddr[15:2] == 14'h0001;
  assign is_register = (haddr[15:2] >= 14'h0004) & (haddr[15:2] <= 14'h000A);
  assign is_cos_ana = haddr[15:10] == 6'b000100;
  assign is_cos_syn = haddr[15:10] == 6'b000101;
  assign is_eq_coef = haddr[15:11] == 5'b00100;
  assign is_route = haddr[15:10] == 6'b001010;
  assign is_latcoef = haddr[15:8] == 8'h30;

  assign register_index = haddr[5:2] - 4'd4;
  assign read_only = is_id | is_hstatus | (is_register & (register_index == TARGET_BANK));

  assign illegal = ~(is_id | is_hstatus | is_register | is_cos_ana | is_cos_syn | is_eq_coef | is_route | is_latcoef)
                 | (haddr[1:0] != 2'b00)
                 | (hsize != 3'b010)
                 | (hwrite & read_only);

  always_comb begin
    target = {1'b0, register_index[2:0]};
    address = {1'b0, haddr[9:2]};
    if (is_cos_ana) begin
      target = TARGET_COS_ANA;
    end else if (is_cos_syn) begin
      target = TARGET_COS_SYN;
    end else if (is_eq_coef) begin
      target = TARGET_EQ_COEF;
      address = {1'b0, haddr[10:3]};
    end else if (is_route) begin
      target = TARGET_ROUTE;
    end else if (is_latcoef) begin
      target = TARGET_LATCOEF;
      address = {3'b000, haddr[7:2]};
    end
  end

  assign local_rdata = is_id ? ID_VALUE : {31'd0, clk_alive_h};

  // TRANSFER CONTROL
  // The held access is loaded at least one edge before the request rises: the address at the accept, the write
  // data in HOLD, the first cycle of its data phase. A reset falling at a loading edge then keeps the request
  // low, and one falling at the edge that raises the request finds the access whole.
  // A new request waits until the acknowledge of the previous one has been seen low.
  // After hresetn the synchronizers read 0 until they have sampled twice, so they are trusted
  // only from the third cycle on. This also gives the clk side time to drop an old acknowledge.
  assign handshake_idle = settled & ~cross_request & ~acknowledge_sync;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      settle_count <= 2'b00;
    end else if (!settled) begin
      settle_count <= settle_count + 2'd1;
    end
  end

  assign settled = settle_count == 2'd3;

  always_comb begin
    state_next = state;
    request_next = cross_request;
    load_access = 1'b0;
    load_wdata = 1'b0;
    load_local = 1'b0;
    load_response = 1'b0;
    case (state)
      READY, ERROR_SECOND: begin
        state_next = READY;
        if (accept) begin
          if (illegal) begin
            state_next = ERROR_FIRST;
          end else if (is_id || is_hstatus) begin
            load_local = 1'b1;
          end else if (!clk_alive_h) begin
            state_next = ERROR_FIRST;
          end else begin
            load_access = 1'b1;
            state_next = hwrite ? HOLD : WAIT_IDLE;
          end
        end
      end
      HOLD: begin
        load_wdata = 1'b1;
        state_next = clk_alive_h ? WAIT_IDLE : ERROR_FIRST;
      end
      WAIT_IDLE: begin
        if (!clk_alive_h) begin
          state_next = ERROR_FIRST;
        end else if (handshake_idle) begin
          request_next = 1'b1;
          state_next = CROSSING;
        end
      end
      // A response waits while the copy takes the last write.
      CROSSING: begin
        if (acknowledge_sync) begin
          if (!copy_busy) begin
            request_next = 1'b0;
            load_response = 1'b1;
            if (response_error || !clk_alive_h) begin
              state_next = ERROR_FIRST;
            end else begin
              state_next = READY;
            end
          end
        end else if (!clk_alive_h) begin
          request_next = 1'b0;
          state_next = ERROR_FIRST;
        end
      end
      ERROR_FIRST: begin
        state_next = ERROR_SECOND;
      end
      default: begin
        state_next = READY;
      end
    endcase
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state <= READY;
      cross_request <= 1'b0;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      hrdata <= 32'd0;
    end else begin
      state <= state_next;
      cross_request <= request_next;
      hreadyout <= (state_next == READY) | (state_next == ERROR_SECOND);
      hresp <= (state_next == ERROR_FIRST) | (state_next == ERROR_SECOND);
      if (load_local) begin
        hrdata <= local_rdata;
      end else if (load_response) begin
        hrdata <= response_rdata;
      end
    end
  end

  // HELD ACCESS
  // No reset, so an access abandoned by hresetn stays intact for the clk side. request_shadow is the request
  // without its reset: at the edge where hresetn falls, and at the edge after a request that hresetn cut short,
  // it still shows the request, so the access does not load while the clk side may still read it.
  always_ff @(posedge hclk) begin
    request_shadow <= request_next;
    if (load_access && !request_shadow) begin
      cross_target <= target;
      cross_address <= address;
      cross_high <= haddr[2];
      cross_write <= hwrite;
    end
    if (load_wdata) begin
      cross_wdata <= hwdata;
    end
  end

  // BANK AND DELAY COPY
  // The copy has no reset, so hresetn alone leaves it as it is. It is refreshed once after hresetn on its
  // own handshake, and a newer access response overrides it.
  // It is held twice, and a pointer selects the half in use, which is always whole. A write goes to the other
  // half, the pointer moves to it one edge later, and the void flag is cleared one edge after that. While the
  // copy is void, a write goes to both halves and the pointer rests at 0. No write comes while the pointer
  // moves or the flag clears. hresetn stops this at the edge in whose setup window it falls, and there it can
  // tear only a half not in use, or a void copy, or meet one flop, the pointer or the void flag, which then
  // takes either value. So the copy always holds exactly one setting.
  assign refresh_done = refresh_request & refresh_sync & refresh_wanted;
  assign copy_write = load_response | refresh_done;
  assign copy_busy = copy_moving | copy_moved;
  assign copy_value = load_response ? {response_bank, response_delay} : {refresh_bank, refresh_delay};

  always_ff @(posedge hclk) begin
    if (copy_write && (copy_pointer || copy_void)) begin
      copy_a <= copy_value;
    end
    if (copy_write && (!copy_pointer || copy_void)) begin
      copy_b <= copy_value;
    end
    if (copy_moving) begin
      copy_pointer <= ~copy_pointer;
    end else if (copy_void) begin
      copy_pointer <= 1'b0;
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      copy_moving <= 1'b0;
      copy_moved <= 1'b0;
    end else begin
      copy_moving <= copy_write;
      copy_moved <= copy_moving;
    end
  end

  assign {copy_bank, copy_delay} = copy_pointer ? copy_b : copy_a;

  // hresetn asserted while rst_n is, or within two hclk cycles of its release, voids the copy, and the clk
  // side then takes the defaults after its reset. It takes the unsynchronized alive flag so that resets at
  // their minimum lengths void it, and only while hresetn holds the rest of the slave in reset. A reset edge
  // at the window's end gives exactly one of the two settings, since the flag crosses as one bit.
  always_ff @(posedge hclk) begin
    if (!hresetn && !clk_alive_catch) begin
      copy_void <= 1'b1;
    end else if (copy_moved) begin
      copy_void <= 1'b0;
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      refresh_wanted <= 1'b1;
      refresh_request <= 1'b0;
    end else begin
      if (copy_write) begin
        refresh_wanted <= 1'b0;
      end
      if (refresh_request) begin
        refresh_request <= ~refresh_sync;
      end else begin
        refresh_request <= refresh_wanted & settled & ~refresh_sync & ~load_response;
      end
    end
  end

  // ASSERTIONS
  request_after_idle: assert property (@(posedge hclk) disable iff (!hresetn || test_mode)
    !(request_next && !cross_request && acknowledge_sync));

  request_only_while_crossing: assert property (@(posedge hclk) disable iff (!hresetn || test_mode)
    !cross_request || (state == CROSSING));

  copy_write_apart: assert property (@(posedge hclk) disable iff (!hresetn || test_mode)
    !(copy_write && copy_busy));

endmodule

// ============================================================================
// kmte_cfg_decode.sv : packet checks, descriptor and load extraction
// ============================================================================

module kmte_cfg_decode
  import kmte_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         head_valid,
  input  logic         head_last,
  input  logic         head_config,
  input  logic         head_load,
  input  logic         head_bad,
  input  logic [255:0] head_data,
  output logic         head_pop,

  output logic         entry_valid,
  output logic         entry_drop,
  output logic [63:0]  entry_data,
  input  logic         entry_ready,
  input  logic         issue_started,

  output logic         beat_valid,
  output logic         beat_first,
  output logic         beat_zero,
  input  logic         beat_ready,

  output logic         error_valid,
  output logic [3:0]   error_code,
  output logic         decode_idle
);

  typedef enum logic [2:0] {
    WAIT_HEADER,
    CONFIG_BEATS,
    LOAD_BEATS,
    LOAD_PAD,
    DROP_BEATS
  } decode_state_t;

  decode_state_t state;
  decode_state_t state_next;
  logic [8:0]    remaining;
  logic [8:0]    remaining_next;
  logic [1:0]    slot;
  logic [1:0]    slot_next;

  // Header fields
  logic [7:0]    config_count;
  logic [8:0]    load_words;

  // Stage one results
  logic          push_descriptor;
  logic [63:0]   slot_data;
  logic          header_error;
  logic [3:0]    header_code;

  // Stage two checks
  logic          stage_valid;
  logic          capacity_over;
  logic          rows_small;
  logic          depth_small;
  logic [12:0]   product_rows_small;
  logic [12:0]   product_depth_small;
  logic [63:0]   stage_data;
  logic          entry_free;
  logic          entry_bad;
  logic [3:0]    entry_code;
  logic [2:0]    opcode;
  logic          is_layout;
  logic [8:0]    layout_limit;
  logic [8:0]    write_end;
  logic          entry_clk;

  // ---------------------------------------------------------------------------
  // Header fields
  // ---------------------------------------------------------------------------

  assign config_count = head_data[7:0];
  assign load_words   = head_data[216:208];
  assign slot_data    = head_data[64*slot +: 64];

  // ---------------------------------------------------------------------------
  // Packet walk
  // ---------------------------------------------------------------------------

  always_comb begin
    state_next      = state;
    remaining_next  = remaining;
    slot_next       = slot;
    head_pop        = 1'b0;
    push_descriptor = 1'b0;
    beat_valid      = 1'b0;
    beat_first      = 1'b0;
    header_error    = 1'b0;
    header_code     = ERR_NONE;

    case (state)
      WAIT_HEADER: begin
        if (head_valid) begin
          if (head_config) begin
            if (head_bad | head_last) begin
              header_error = 1'b1;
              header_code  = ERR_LENGTH;
              head_pop     = 1'b1;
              state_next   = head_last ? WAIT_HEADER : DROP_BEATS;
            end else begin
              head_pop       = 1'b1;
              remaining_next = {1'b0, config_count};
              slot_next      = 2'd0;
              state_next     = CONFIG_BEATS;
            end
          end else if (head_load) begin
            if (head_bad) begin
              header_error = 1'b1;
              header_code  = ERR_LOAD;
              head_pop     = 1'b1;
              state_next   = head_last ? WAIT_HEADER : DROP_BEATS;
            end else begin
              // A load leaves only after every earlier descriptor has started in the tiles
              beat_valid = issue_started & !stage_valid;
              beat_first = 1'b1;
              if (beat_valid & beat_ready) begin
                head_pop       = 1'b1;
                remaining_next = load_words;
                header_error   = head_last;
                header_code    = ERR_LENGTH;
                state_next     = head_last ? LOAD_PAD : LOAD_BEATS;
              end
            end
          end else begin
            header_error = 1'b1;
            header_code  = ERR_TYPE;
            head_pop     = 1'b1;
            state_next   = head_last ? WAIT_HEADER : DROP_BEATS;
          end
        end
      end

      // Descriptors of one beat, slot by slot
      CONFIG_BEATS: begin
        if (head_valid & entry_free) begin
          push_descriptor = 1'b1;
          remaining_next  = remaining - 9'd1;
          slot_next       = slot + 2'd1;
          if ((slot == 2'd3) | (remaining == 9'd1)) begin
            head_pop = 1'b1;
            if (remaining == 9'd1) begin
              header_error = !head_last;
              header_code  = ERR_LENGTH;
              state_next   = head_last ? WAIT_HEADER : DROP_BEATS;
            end else if (head_last) begin
              header_error = 1'b1;
              header_code  = ERR_LENGTH;
              state_next   = WAIT_HEADER;
            end
          end
        end
      end

      LOAD_BEATS: begin
        beat_valid = head_valid;
        if (head_valid & beat_ready) begin
          head_pop       = 1'b1;
          remaining_next = remaining - 9'd8;
          if (remaining <= 9'd8) begin
            header_error = !head_last;
            header_code  = ERR_LENGTH;
            state_next   = head_last ? WAIT_HEADER : DROP_BEATS;
          end else if (head_last) begin
            header_error = 1'b1;
            header_code  = ERR_LENGTH;
            state_next   = LOAD_PAD;
          end
        end
      end

      // A load cut short still gets every word the tiles were promised, as zeros
      LOAD_PAD: begin
        beat_valid = 1'b1;
        if (beat_ready) begin
          remaining_next = remaining - 9'd8;
          if (remaining <= 9'd8) begin
            state_next = WAIT_HEADER;
          end
        end
      end

      DROP_BEATS: begin
        if (head_valid) begin
          head_pop = 1'b1;
          if (head_last) begin
            state_next = WAIT_HEADER;
          end
        end
      end

      default: begin
        state_next = WAIT_HEADER;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state     <= WAIT_HEADER;
      remaining <= '0;
      slot      <= '0;
    end else begin
      state     <= state_next;
      remaining <= remaining_next;
      slot      <= slot_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Entry register
  // ---------------------------------------------------------------------------

  assign entry_free = !stage_valid | entry_ready;

  kmte_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (push_descriptor),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    stage_data <= slot_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else if (entry_free) begin
      stage_valid <= push_descriptor;
    end
  end

  // An illegal descriptor still takes a queue slot and is dropped at the queue head,
  // so the checks stay off the queue pointers
  assign entry_valid = stage_valid;
  assign entry_drop  = entry_bad;
  assign entry_data  = stage_data;

  // ---------------------------------------------------------------------------
  // Descriptor checks
  // ---------------------------------------------------------------------------

  assign opcode    = stage_data[63:61];
  assign is_layout = (opcode == OP_SET_W) | (opcode == OP_SET_I) | (opcode == OP_SET_O);

  // Capacity check as (N_L1 * K_L1) against the capacity divided by N_L0, rounded down.
  // The limit is at most 256, so a legal layout has one of the two factors at most 16, and two
  // narrow products replace a full 9 x 9 multiplier.
  assign rows_small          = (stage_data[55:52] == 4'd0);
  assign depth_small         = (stage_data[47:44] == 4'd0);
  assign product_rows_small  = ({8'd0, stage_data[51:48]} + 13'd1) * ({4'd0, stage_data[47:40]} + 13'd1);
  assign product_depth_small = ({8'd0, stage_data[43:40]} + 13'd1) * ({4'd0, stage_data[55:48]} + 13'd1);

  always_comb begin
    case (stage_data[57:56])
      2'd0:    layout_limit = 9'((opcode == OP_SET_O) ? OVN_SLOTS_HALF     : VN_SLOTS);
      2'd1:    layout_limit = 9'((opcode == OP_SET_O) ? OVN_SLOTS_HALF / 2 : VN_SLOTS / 2);
      2'd2:    layout_limit = 9'((opcode == OP_SET_O) ? OVN_SLOTS_HALF / 3 : VN_SLOTS / 3);
      default: layout_limit = 9'((opcode == OP_SET_O) ? OVN_SLOTS_HALF / 4 : VN_SLOTS / 4);
    endcase
  end

  always_comb begin
    if (rows_small) begin
      capacity_over = (product_rows_small > {4'd0, layout_limit});
    end else if (depth_small) begin
      capacity_over = (product_depth_small > {4'd0, layout_limit});
    end else begin
      capacity_over = 1'b1;
    end
  end

  assign write_end = {1'b0, stage_data[59:52]} + {1'b0, stage_data[51:44]} + 9'd1;

  always_comb begin
    entry_bad  = 1'b0;
    entry_code = ERR_NONE;
    if (stage_valid) begin
      if ((opcode == OP_LOAD) | (opcode == OP_ACT)) begin
        entry_bad  = 1'b1;
        entry_code = ERR_OPCODE;
      end else if (is_layout & (stage_data[60:58] > 3'd5)) begin
        entry_bad  = 1'b1;
        entry_code = ERR_FIELD;
      end else if (is_layout & capacity_over) begin
        entry_bad  = 1'b1;
        entry_code = ERR_CAPACITY;
      end else if ((opcode == OP_STREAM) & (stage_data[35:33] != 3'(ROWS - 1))) begin
        entry_bad  = 1'b1;
        entry_code = ERR_FIELD;
      end else if ((opcode == OP_WRITE) & (write_end > 9'(OVN_SLOTS_HALF))) begin
        entry_bad  = 1'b1;
        entry_code = ERR_FIELD;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Errors and idle
  // ---------------------------------------------------------------------------

  // The entry register holds the older item, so its error is reported first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
      error_code  <= ERR_NONE;
    end else begin
      error_valid <= (entry_bad & entry_ready) | header_error;
      error_code  <= (entry_bad & entry_ready) ? entry_code : header_code;
    end
  end

  assign beat_zero   = (state == LOAD_PAD);
  assign decode_idle = (state == WAIT_HEADER) & !stage_valid;

endmodule

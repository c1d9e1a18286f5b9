// Static per-rank schedules of the hypothesis engine, one entry per unit and cycle.
package hypothesis_schedule_pkg;

  localparam int COUNT_BITS = 6;
  localparam int RESERVE_BITS = 51;

  // OFF-DIAGONAL ENTRY REGISTERS
  localparam logic [2:0] E10 = 3'd0;
  localparam logic [2:0] E20 = 3'd1;
  localparam logic [2:0] E21 = 3'd2;
  localparam logic [2:0] E30 = 3'd3;
  localparam logic [2:0] E31 = 3'd4;
  localparam logic [2:0] E32 = 3'd5;

  // SCHEDULE LENGTH
  // The count at which every layer result of a rank is written.
  function automatic logic [COUNT_BITS-1:0] schedule_length(input logic [1:0] rank_index);
    case (rank_index)
      2'd0:    return 6'd12;
      2'd1:    return 6'd24;
      2'd2:    return 6'd37;
      2'd3:    return 6'd50;
      default: return 6'd0;
    endcase
  endfunction

  // UNIT RESERVATIONS
  function automatic logic [RESERVE_BITS-1:0] reserve_ge(input logic [1:0] rank_index);
    case (rank_index)
      2'd0:    return 51'h0000000000001;
      2'd1:    return 51'h0000000000007;
      2'd2:    return 51'h000000000003f;
      2'd3:    return 51'h00000000003ff;
      default: return '0;
    endcase
  endfunction

  function automatic logic [RESERVE_BITS-1:0] reserve_rs(input logic [1:0] rank_index);
    case (rank_index)
      2'd0:    return 51'h0000000000010;
      2'd1:    return 51'h0000000004010;
      2'd2:    return 51'h0000001004010;
      2'd3:    return 51'h0000401004010;
      default: return '0;
    endcase
  endfunction

  function automatic logic [RESERVE_BITS-1:0] reserve_sl(input logic [1:0] rank_index);
    case (rank_index)
      2'd0:    return 51'h0000000000000;
      2'd1:    return 51'h0000000020480;
      2'd2:    return 51'h0000018160580;
      2'd3:    return 51'h000e0b82e0780;
      default: return '0;
    endcase
  endfunction

  function automatic logic [RESERVE_BITS-1:0] reserve_pu(input logic [1:0] rank_index);
    case (rank_index)
      2'd0:    return 51'h0000000000000;
      2'd1:    return 51'h0000000000000;
      2'd2:    return 51'h0000000300800;
      2'd3:    return 51'h00003e0f01800;
      default: return '0;
    endcase
  endfunction

  function automatic logic [RESERVE_BITS-1:0] reserve_mu(input logic [1:0] rank_index);
    case (rank_index)
      2'd0:    return 51'h0000000000000;
      2'd1:    return 51'h0000000000400;
      2'd2:    return 51'h0000000180400;
      2'd3:    return 51'h0000070180400;
      default: return '0;
    endcase
  endfunction

  function automatic logic [RESERVE_BITS-1:0] reserve_mq(input logic [1:0] rank_index);
    case (rank_index)
      2'd0:    return 51'h0000000000100;
      2'd1:    return 51'h00000001c0000;
      2'd2:    return 51'h00003f0000000;
      2'd3:    return 51'h07fe000000000;
      default: return '0;
    endcase
  endfunction

  // OPERATIONS
  typedef struct packed {
    logic       valid;
    logic [1:0] row;
    logic [1:0] column;
  } geff_op_t;

  typedef struct packed {
    logic       valid;
    logic [1:0] index;
  } pivot_op_t;

  typedef struct packed {
    logic       valid;
    logic [2:0] entry;
    logic [1:0] rinv;      // R index
    logic       forward;   // R straight from the rsqrt output
    logic       negate;
    logic       column;
  } scale_op_t;

  typedef struct packed {
    logic       valid;
    logic       first;
    logic       last;
    logic [2:0] left;
    logic [2:0] right;     // entry, or R index when right_real
    logic       right_real;
    logic       conjugate;
    logic       subtract;
    logic       numerator; // start from the entry at 2^11, else from zero
    logic [2:0] entry;
  } product_op_t;

  typedef struct packed {
    logic       valid;
    logic       first;
    logic       last;
    logic [2:0] source;    // entry, or R index when source_real
    logic       source_real;
    logic [1:0] index;
  } magnitude_op_t;

  function automatic geff_op_t geff_op(input logic [1:0] rank_index, input logic [COUNT_BITS-1:0] count);
    geff_op_t op;
    op = '0;
    case ({rank_index, count})
      {2'd0, 6'd0}: op = '{1'b1, 2'd0, 2'd0};
      {2'd1, 6'd0}: op = '{1'b1, 2'd0, 2'd0};
      {2'd1, 6'd1}: op = '{1'b1, 2'd1, 2'd0};
      {2'd1, 6'd2}: op = '{1'b1, 2'd1, 2'd1};
      {2'd2, 6'd0}: op = '{1'b1, 2'd0, 2'd0};
      {2'd2, 6'd1}: op = '{1'b1, 2'd1, 2'd0};
      {2'd2, 6'd2}: op = '{1'b1, 2'd1, 2'd1};
      {2'd2, 6'd3}: op = '{1'b1, 2'd2, 2'd0};
      {2'd2, 6'd4}: op = '{1'b1, 2'd2, 2'd1};
      {2'd2, 6'd5}: op = '{1'b1, 2'd2, 2'd2};
      {2'd3, 6'd0}: op = '{1'b1, 2'd0, 2'd0};
      {2'd3, 6'd1}: op = '{1'b1, 2'd1, 2'd0};
      {2'd3, 6'd2}: op = '{1'b1, 2'd1, 2'd1};
      {2'd3, 6'd3}: op = '{1'b1, 2'd2, 2'd0};
      {2'd3, 6'd4}: op = '{1'b1, 2'd2, 2'd1};
      {2'd3, 6'd5}: op = '{1'b1, 2'd3, 2'd0};
      {2'd3, 6'd6}: op = '{1'b1, 2'd3, 2'd1};
      {2'd3, 6'd7}: op = '{1'b1, 2'd2, 2'd2};
      {2'd3, 6'd8}: op = '{1'b1, 2'd3, 2'd2};
      {2'd3, 6'd9}: op = '{1'b1, 2'd3, 2'd3};
      default: ;
    endcase
    return op;
  endfunction

  function automatic pivot_op_t pivot_op(input logic [1:0] rank_index, input logic [COUNT_BITS-1:0] count);
    pivot_op_t op;
    op = '0;
    case ({rank_index, count})
      {2'd0, 6'd4}: op = '{1'b1, 2'd0};
      {2'd1, 6'd4}: op = '{1'b1, 2'd0};
      {2'd1, 6'd14}: op = '{1'b1, 2'd1};
      {2'd2, 6'd4}: op = '{1'b1, 2'd0};
      {2'd2, 6'd14}: op = '{1'b1, 2'd1};
      {2'd2, 6'd24}: op = '{1'b1, 2'd2};
      {2'd3, 6'd4}: op = '{1'b1, 2'd0};
      {2'd3, 6'd14}: op = '{1'b1, 2'd1};
      {2'd3, 6'd24}: op = '{1'b1, 2'd2};
      {2'd3, 6'd34}: op = '{1'b1, 2'd3};
      default: ;
    endcase
    return op;
  endfunction

  function automatic scale_op_t scale_op(input logic [1:0] rank_index, input logic [COUNT_BITS-1:0] count);
    scale_op_t op;
    op = '0;
    case ({rank_index, count})
      {2'd1, 6'd7}: op = '{1'b1, E10, 2'd0, 1'b1, 1'b0, 1'b1};
      {2'd1, 6'd10}: op = '{1'b1, E10, 2'd0, 1'b0, 1'b0, 1'b0};
      {2'd1, 6'd17}: op = '{1'b1, E10, 2'd1, 1'b1, 1'b1, 1'b0};
      {2'd2, 6'd7}: op = '{1'b1, E10, 2'd0, 1'b1, 1'b0, 1'b1};
      {2'd2, 6'd8}: op = '{1'b1, E20, 2'd0, 1'b0, 1'b0, 1'b1};
      {2'd2, 6'd10}: op = '{1'b1, E10, 2'd0, 1'b0, 1'b0, 1'b0};
      {2'd2, 6'd17}: op = '{1'b1, E21, 2'd1, 1'b1, 1'b0, 1'b1};
      {2'd2, 6'd18}: op = '{1'b1, E10, 2'd1, 1'b0, 1'b1, 1'b0};
      {2'd2, 6'd20}: op = '{1'b1, E21, 2'd1, 1'b0, 1'b0, 1'b0};
      {2'd2, 6'd27}: op = '{1'b1, E20, 2'd2, 1'b1, 1'b1, 1'b0};
      {2'd2, 6'd28}: op = '{1'b1, E21, 2'd2, 1'b0, 1'b1, 1'b0};
      {2'd3, 6'd7}: op = '{1'b1, E10, 2'd0, 1'b1, 1'b0, 1'b1};
      {2'd3, 6'd8}: op = '{1'b1, E20, 2'd0, 1'b0, 1'b0, 1'b1};
      {2'd3, 6'd9}: op = '{1'b1, E30, 2'd0, 1'b0, 1'b0, 1'b1};
      {2'd3, 6'd10}: op = '{1'b1, E10, 2'd0, 1'b0, 1'b0, 1'b0};
      {2'd3, 6'd17}: op = '{1'b1, E21, 2'd1, 1'b1, 1'b0, 1'b1};
      {2'd3, 6'd18}: op = '{1'b1, E31, 2'd1, 1'b0, 1'b0, 1'b1};
      {2'd3, 6'd19}: op = '{1'b1, E10, 2'd1, 1'b0, 1'b1, 1'b0};
      {2'd3, 6'd21}: op = '{1'b1, E21, 2'd1, 1'b0, 1'b0, 1'b0};
      {2'd3, 6'd27}: op = '{1'b1, E32, 2'd2, 1'b1, 1'b0, 1'b1};
      {2'd3, 6'd28}: op = '{1'b1, E20, 2'd2, 1'b0, 1'b1, 1'b0};
      {2'd3, 6'd29}: op = '{1'b1, E21, 2'd2, 1'b0, 1'b1, 1'b0};
      {2'd3, 6'd31}: op = '{1'b1, E32, 2'd2, 1'b0, 1'b0, 1'b0};
      {2'd3, 6'd37}: op = '{1'b1, E30, 2'd3, 1'b1, 1'b1, 1'b0};
      {2'd3, 6'd38}: op = '{1'b1, E31, 2'd3, 1'b0, 1'b1, 1'b0};
      {2'd3, 6'd39}: op = '{1'b1, E32, 2'd3, 1'b0, 1'b1, 1'b0};
      default: ;
    endcase
    return op;
  endfunction

  function automatic product_op_t product_op(input logic [1:0] rank_index, input logic [COUNT_BITS-1:0] count);
    product_op_t op;
    op = '0;
    case ({rank_index, count})
      {2'd2, 6'd11}: op = '{1'b1, 1'b1, 1'b1, E20, E10, 1'b0, 1'b1, 1'b1, 1'b1, E21};
      {2'd2, 6'd20}: op = '{1'b1, 1'b1, 1'b0, E20, 3'd0, 1'b1, 1'b0, 1'b0, 1'b0, E20};
      {2'd2, 6'd21}: op = '{1'b1, 1'b0, 1'b1, E21, E10, 1'b0, 1'b0, 1'b0, 1'b0, E20};
      {2'd3, 6'd11}: op = '{1'b1, 1'b1, 1'b1, E20, E10, 1'b0, 1'b1, 1'b1, 1'b1, E21};
      {2'd3, 6'd12}: op = '{1'b1, 1'b1, 1'b1, E30, E10, 1'b0, 1'b1, 1'b1, 1'b1, E31};
      {2'd3, 6'd20}: op = '{1'b1, 1'b1, 1'b0, E30, E20, 1'b0, 1'b1, 1'b1, 1'b1, E32};
      {2'd3, 6'd21}: op = '{1'b1, 1'b0, 1'b1, E31, E21, 1'b0, 1'b1, 1'b1, 1'b1, E32};
      {2'd3, 6'd22}: op = '{1'b1, 1'b1, 1'b0, E20, 3'd0, 1'b1, 1'b0, 1'b0, 1'b0, E20};
      {2'd3, 6'd23}: op = '{1'b1, 1'b0, 1'b1, E21, E10, 1'b0, 1'b0, 1'b0, 1'b0, E20};
      {2'd3, 6'd29}: op = '{1'b1, 1'b1, 1'b0, E30, 3'd0, 1'b1, 1'b0, 1'b0, 1'b0, E30};
      {2'd3, 6'd30}: op = '{1'b1, 1'b0, 1'b0, E31, E10, 1'b0, 1'b0, 1'b0, 1'b0, E30};
      {2'd3, 6'd31}: op = '{1'b1, 1'b0, 1'b1, E32, E20, 1'b0, 1'b0, 1'b0, 1'b0, E30};
      {2'd3, 6'd32}: op = '{1'b1, 1'b1, 1'b0, E31, 3'd1, 1'b1, 1'b0, 1'b0, 1'b0, E31};
      {2'd3, 6'd33}: op = '{1'b1, 1'b0, 1'b1, E32, E21, 1'b0, 1'b0, 1'b0, 1'b0, E31};
      default: ;
    endcase
    return op;
  endfunction

  function automatic magnitude_op_t factor_op(input logic [1:0] rank_index, input logic [COUNT_BITS-1:0] count);
    magnitude_op_t op;
    op = '0;
    case ({rank_index, count})
      {2'd1, 6'd10}: op = '{1'b1, 1'b1, 1'b1, E10, 1'b0, 2'd1};
      {2'd2, 6'd10}: op = '{1'b1, 1'b1, 1'b1, E10, 1'b0, 2'd1};
      {2'd2, 6'd19}: op = '{1'b1, 1'b1, 1'b0, E20, 1'b0, 2'd2};
      {2'd2, 6'd20}: op = '{1'b1, 1'b0, 1'b1, E21, 1'b0, 2'd2};
      {2'd3, 6'd10}: op = '{1'b1, 1'b1, 1'b1, E10, 1'b0, 2'd1};
      {2'd3, 6'd19}: op = '{1'b1, 1'b1, 1'b0, E20, 1'b0, 2'd2};
      {2'd3, 6'd20}: op = '{1'b1, 1'b0, 1'b1, E21, 1'b0, 2'd2};
      {2'd3, 6'd28}: op = '{1'b1, 1'b1, 1'b0, E30, 1'b0, 2'd3};
      {2'd3, 6'd29}: op = '{1'b1, 1'b0, 1'b0, E31, 1'b0, 2'd3};
      {2'd3, 6'd30}: op = '{1'b1, 1'b0, 1'b1, E32, 1'b0, 2'd3};
      default: ;
    endcase
    return op;
  endfunction

  function automatic magnitude_op_t quality_op(input logic [1:0] rank_index, input logic [COUNT_BITS-1:0] count);
    magnitude_op_t op;
    op = '0;
    case ({rank_index, count})
      {2'd0, 6'd8}: op = '{1'b1, 1'b1, 1'b1, 3'd0, 1'b1, 2'd0};
      {2'd1, 6'd18}: op = '{1'b1, 1'b1, 1'b1, 3'd1, 1'b1, 2'd1};
      {2'd1, 6'd19}: op = '{1'b1, 1'b1, 1'b0, 3'd0, 1'b1, 2'd0};
      {2'd1, 6'd20}: op = '{1'b1, 1'b0, 1'b1, E10, 1'b0, 2'd0};
      {2'd2, 6'd28}: op = '{1'b1, 1'b1, 1'b0, 3'd0, 1'b1, 2'd0};
      {2'd2, 6'd29}: op = '{1'b1, 1'b0, 1'b0, E10, 1'b0, 2'd0};
      {2'd2, 6'd30}: op = '{1'b1, 1'b0, 1'b1, E20, 1'b0, 2'd0};
      {2'd2, 6'd31}: op = '{1'b1, 1'b1, 1'b0, 3'd1, 1'b1, 2'd1};
      {2'd2, 6'd32}: op = '{1'b1, 1'b0, 1'b1, E21, 1'b0, 2'd1};
      {2'd2, 6'd33}: op = '{1'b1, 1'b1, 1'b1, 3'd2, 1'b1, 2'd2};
      {2'd3, 6'd37}: op = '{1'b1, 1'b1, 1'b0, 3'd0, 1'b1, 2'd0};
      {2'd3, 6'd38}: op = '{1'b1, 1'b0, 1'b0, E10, 1'b0, 2'd0};
      {2'd3, 6'd39}: op = '{1'b1, 1'b0, 1'b0, E20, 1'b0, 2'd0};
      {2'd3, 6'd40}: op = '{1'b1, 1'b0, 1'b1, E30, 1'b0, 2'd0};
      {2'd3, 6'd41}: op = '{1'b1, 1'b1, 1'b0, 3'd1, 1'b1, 2'd1};
      {2'd3, 6'd42}: op = '{1'b1, 1'b0, 1'b0, E21, 1'b0, 2'd1};
      {2'd3, 6'd43}: op = '{1'b1, 1'b0, 1'b1, E31, 1'b0, 2'd1};
      {2'd3, 6'd44}: op = '{1'b1, 1'b1, 1'b0, 3'd2, 1'b1, 2'd2};
      {2'd3, 6'd45}: op = '{1'b1, 1'b0, 1'b1, E32, 1'b0, 2'd2};
      {2'd3, 6'd46}: op = '{1'b1, 1'b1, 1'b1, 3'd3, 1'b1, 2'd3};
      default: ;
    endcase
    return op;
  endfunction

endpackage

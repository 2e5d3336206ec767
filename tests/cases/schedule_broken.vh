// Broken copy of the schedule table: the Wiener inverse of patch A moved to
// bank 1, where it meets the pass-1 inverse

// Cycles from issue to the lane output register
localparam LANE_LATENCY = 5;

// Transforms of one job
localparam [2:0] T_PASS1_FORWARD = 3'd0;
localparam [2:0] T_PASS1_INVERSE = 3'd1;
localparam [2:0] T_PILOT_A       = 3'd2;
localparam [2:0] T_NOISY_A       = 3'd3;
localparam [2:0] T_INVERSE_A     = 3'd4;
localparam [2:0] T_PILOT_B       = 3'd5;
localparam [2:0] T_NOISY_B       = 3'd6;
localparam [2:0] T_INVERSE_B     = 3'd7;

localparam PASS_FIRST  = 1'b0;
localparam PASS_SECOND = 1'b1;
localparam PATCH_A     = 1'b0;
localparam PATCH_B     = 1'b1;

localparam [5:0] WIENER_IDLE = 6'd0;

// Issue row: transform, pass, half, job, bank
function [6:0] issue_row;
  input [4:0] row_phase;
  begin
    case (row_phase)
      5'd0:    issue_row = {T_PILOT_A,       PASS_FIRST,  1'd0, 1'd0, 1'd0};
      5'd1:    issue_row = {T_PILOT_A,       PASS_FIRST,  1'd1, 1'd0, 1'd0};
      5'd2:    issue_row = {T_NOISY_A,       PASS_FIRST,  1'd0, 1'd0, 1'd1};
      5'd3:    issue_row = {T_INVERSE_A,     PASS_SECOND, 1'd0, 1'd1, 1'd1};
      5'd4:    issue_row = {T_INVERSE_A,     PASS_SECOND, 1'd1, 1'd1, 1'd1};
      5'd5:    issue_row = {T_PASS1_INVERSE, PASS_SECOND, 1'd0, 1'd1, 1'd1};
      5'd6:    issue_row = {T_PASS1_INVERSE, PASS_SECOND, 1'd1, 1'd1, 1'd1};
      5'd7:    issue_row = {T_NOISY_A,       PASS_FIRST,  1'd1, 1'd0, 1'd1};
      5'd8:    issue_row = {T_PILOT_A,       PASS_SECOND, 1'd0, 1'd0, 1'd0};
      5'd9:    issue_row = {T_PILOT_A,       PASS_SECOND, 1'd1, 1'd0, 1'd0};
      5'd10:   issue_row = {T_PASS1_FORWARD, PASS_FIRST,  1'd0, 1'd0, 1'd0};
      5'd11:   issue_row = {T_PASS1_FORWARD, PASS_FIRST,  1'd1, 1'd0, 1'd0};
      5'd12:   issue_row = {T_INVERSE_B,     PASS_FIRST,  1'd0, 1'd1, 1'd1};
      5'd13:   issue_row = {T_INVERSE_B,     PASS_FIRST,  1'd1, 1'd1, 1'd1};
      5'd14:   issue_row = {T_NOISY_A,       PASS_SECOND, 1'd0, 1'd0, 1'd1};
      5'd15:   issue_row = {T_NOISY_A,       PASS_SECOND, 1'd1, 1'd0, 1'd1};
      5'd16:   issue_row = {T_PILOT_B,       PASS_FIRST,  1'd0, 1'd0, 1'd1};
      5'd17:   issue_row = {T_PILOT_B,       PASS_FIRST,  1'd1, 1'd0, 1'd1};
      5'd18:   issue_row = {T_NOISY_B,       PASS_FIRST,  1'd0, 1'd0, 1'd0};
      5'd19:   issue_row = {T_INVERSE_B,     PASS_SECOND, 1'd0, 1'd1, 1'd1};
      5'd20:   issue_row = {T_INVERSE_B,     PASS_SECOND, 1'd1, 1'd1, 1'd1};
      5'd21:   issue_row = {T_PASS1_FORWARD, PASS_SECOND, 1'd0, 1'd0, 1'd0};
      5'd22:   issue_row = {T_PASS1_FORWARD, PASS_SECOND, 1'd1, 1'd0, 1'd0};
      5'd23:   issue_row = {T_NOISY_B,       PASS_FIRST,  1'd1, 1'd0, 1'd0};
      5'd24:   issue_row = {T_PILOT_B,       PASS_SECOND, 1'd0, 1'd0, 1'd1};
      5'd25:   issue_row = {T_PILOT_B,       PASS_SECOND, 1'd1, 1'd0, 1'd1};
      5'd26:   issue_row = {T_PASS1_INVERSE, PASS_FIRST,  1'd0, 1'd0, 1'd1};
      5'd27:   issue_row = {T_PASS1_INVERSE, PASS_FIRST,  1'd1, 1'd0, 1'd1};
      5'd28:   issue_row = {T_INVERSE_A,     PASS_FIRST,  1'd0, 1'd0, 1'd1};
      5'd29:   issue_row = {T_INVERSE_A,     PASS_FIRST,  1'd1, 1'd0, 1'd1};
      5'd30:   issue_row = {T_NOISY_B,       PASS_SECOND, 1'd0, 1'd0, 1'd0};
      default: issue_row = {T_NOISY_B,       PASS_SECOND, 1'd1, 1'd0, 1'd0};
    endcase
  end
endfunction

// Wiener row: active, patch, column, job
function [5:0] wiener_row;
  input [4:0] row_phase;
  begin
    case (row_phase)
      5'd2:    wiener_row = {1'b1, PATCH_B, 3'd0, 1'd1};
      5'd3:    wiener_row = {1'b1, PATCH_B, 3'd1, 1'd1};
      5'd4:    wiener_row = {1'b1, PATCH_B, 3'd2, 1'd1};
      5'd5:    wiener_row = {1'b1, PATCH_B, 3'd3, 1'd1};
      5'd6:    wiener_row = {1'b1, PATCH_B, 3'd4, 1'd1};
      5'd7:    wiener_row = {1'b1, PATCH_B, 3'd5, 1'd1};
      5'd8:    wiener_row = {1'b1, PATCH_B, 3'd6, 1'd1};
      5'd9:    wiener_row = {1'b1, PATCH_B, 3'd7, 1'd1};
      5'd18:   wiener_row = {1'b1, PATCH_A, 3'd0, 1'd0};
      5'd19:   wiener_row = {1'b1, PATCH_A, 3'd1, 1'd0};
      5'd20:   wiener_row = {1'b1, PATCH_A, 3'd2, 1'd0};
      5'd21:   wiener_row = {1'b1, PATCH_A, 3'd3, 1'd0};
      5'd22:   wiener_row = {1'b1, PATCH_A, 3'd4, 1'd0};
      5'd23:   wiener_row = {1'b1, PATCH_A, 3'd5, 1'd0};
      5'd24:   wiener_row = {1'b1, PATCH_A, 3'd6, 1'd0};
      5'd25:   wiener_row = {1'b1, PATCH_A, 3'd7, 1'd0};
      default: wiener_row = WIENER_IDLE;
    endcase
  end
endfunction

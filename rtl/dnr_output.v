// Output delay line, output registers and out_err
//
// Events enter as stage 1 from the input unit and leave from stage 14, the
// output register, 15 edges after their word. A pixel slot takes the
// quotient of the pass-2 output reader on its way from stage 7 to stage 8.
// The reader holds that quotient from before the slot until well after it.
module dnr_output (
  input  wire       clk,
  input  wire       rst,

  input  wire       event_valid,
  input  wire       event_ctrl,
  input  wire [9:0] event_data,
  input  wire       event_err,
  input  wire       event_pixel,
  input  wire [9:0] pixel_value,

  output wire       out_valid,
  output wire       out_ctrl,
  output wire [9:0] out_data,
  output wire       out_err
);

  localparam LAST = 14;

  localparam FILL = 8;

  reg       stage_valid [2:LAST];
  reg       stage_ctrl [2:LAST];
  reg [9:0] stage_data [2:LAST];
  reg       stage_err [2:LAST];
  reg       stage_pixel [2:FILL-1];

  // Stage 2
  always @(posedge clk) begin
    if (rst) begin
      stage_valid[2] <= 1'b0;
      stage_ctrl[2] <= 1'b0;
      stage_data[2] <= 10'd0;
      stage_err[2] <= 1'b0;
      stage_pixel[2] <= 1'b0;
    end else begin
      stage_valid[2] <= event_valid;
      stage_ctrl[2] <= event_ctrl;
      stage_data[2] <= event_data;
      stage_err[2] <= event_err;
      stage_pixel[2] <= event_pixel;
    end
  end

  // Stages 3 to 14, the pixel value entering at stage 8
  genvar stage;
  generate
    for (stage = 3; stage <= LAST; stage = stage + 1) begin : gen_stage
      always @(posedge clk) begin
        if (rst) begin
          stage_valid[stage] <= 1'b0;
          stage_ctrl[stage] <= 1'b0;
          stage_data[stage] <= 10'd0;
          stage_err[stage] <= 1'b0;
        end else begin
          stage_valid[stage] <= stage_valid[stage-1];
          stage_ctrl[stage] <= stage_ctrl[stage-1];
          stage_err[stage] <= stage_err[stage-1];
          if (stage == FILL) begin
            stage_data[stage] <= stage_pixel[FILL-1] ? pixel_value : stage_data[stage-1];
          end else begin
            stage_data[stage] <= stage_data[stage-1];
          end
        end
      end

      if (stage < FILL) begin : gen_pixel
        always @(posedge clk) begin
          if (rst) begin
            stage_pixel[stage] <= 1'b0;
          end else begin
            stage_pixel[stage] <= stage_pixel[stage-1];
          end
        end
      end
    end
  endgenerate

  assign out_valid = stage_valid[LAST];
  assign out_ctrl = stage_ctrl[LAST];
  assign out_data = stage_data[LAST];
  assign out_err = stage_err[LAST];

endmodule

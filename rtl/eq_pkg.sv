package eq_pkg;

  localparam int LEVELS_PER_BURST = 144;
  localparam int LEVELS_PER_BLOCK = 8;
  localparam int BLOCKS_PER_BURST = 18;
  localparam int REGION_STRIDE = 160;
  localparam int METRIC_WIDTH = 18;
  localparam int LABEL_WIDTH = 5;
  localparam int ENTRY_WIDTH = METRIC_WIDTH + LEVELS_PER_BLOCK * LABEL_WIDTH;
  localparam logic [17:0] METRIC_MAX = 18'h3ffff;

  // 32QAM label of a point, by level index (0..5 for the levels -5, -3, -1, 1, 3, 5)
  function automatic logic [4:0] label_of(input logic [2:0] re_index, input logic [2:0] im_index);
    logic [4:0] label;
    case ({re_index, im_index})
      6'o01: label = 5'd22;
      6'o02: label = 5'd20;
      6'o03: label = 5'd28;
      6'o04: label = 5'd30;
      6'o10: label = 5'd14;
      6'o11: label = 5'd6;
      6'o12: label = 5'd4;
      6'o13: label = 5'd12;
      6'o14: label = 5'd10;
      6'o15: label = 5'd2;
      6'o20: label = 5'd15;
      6'o21: label = 5'd7;
      6'o22: label = 5'd5;
      6'o23: label = 5'd13;
      6'o24: label = 5'd8;
      6'o25: label = 5'd0;
      6'o30: label = 5'd11;
      6'o31: label = 5'd3;
      6'o32: label = 5'd1;
      6'o33: label = 5'd9;
      6'o34: label = 5'd24;
      6'o35: label = 5'd16;
      6'o40: label = 5'd27;
      6'o41: label = 5'd19;
      6'o42: label = 5'd17;
      6'o43: label = 5'd25;
      6'o44: label = 5'd26;
      6'o45: label = 5'd18;
      6'o51: label = 5'd23;
      6'o52: label = 5'd21;
      6'o53: label = 5'd29;
      6'o54: label = 5'd31;
      default: label = 5'd0;
    endcase
    return label;
  endfunction

  // level indexes {re, im} of a label
  function automatic logic [5:0] index_of(input logic [4:0] label);
    logic [5:0] index;
    case (label)
      5'd0: index = 6'o25;
      5'd1: index = 6'o32;
      5'd2: index = 6'o15;
      5'd3: index = 6'o31;
      5'd4: index = 6'o12;
      5'd5: index = 6'o22;
      5'd6: index = 6'o11;
      5'd7: index = 6'o21;
      5'd8: index = 6'o24;
      5'd9: index = 6'o33;
      5'd10: index = 6'o14;
      5'd11: index = 6'o30;
      5'd12: index = 6'o13;
      5'd13: index = 6'o23;
      5'd14: index = 6'o10;
      5'd15: index = 6'o20;
      5'd16: index = 6'o35;
      5'd17: index = 6'o42;
      5'd18: index = 6'o45;
      5'd19: index = 6'o41;
      5'd20: index = 6'o02;
      5'd21: index = 6'o52;
      5'd22: index = 6'o01;
      5'd23: index = 6'o51;
      5'd24: index = 6'o34;
      5'd25: index = 6'o43;
      5'd26: index = 6'o44;
      5'd27: index = 6'o40;
      5'd28: index = 6'o03;
      5'd29: index = 6'o53;
      5'd30: index = 6'o04;
      5'd31: index = 6'o54;
      default: index = 6'o00;
    endcase
    return index;
  endfunction

endpackage

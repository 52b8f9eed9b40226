// Level control follower

  // The gain stage takes freeze, manual and gain_manual with the last real
  // symbol of each block, in the cycle in which that entry reaches its input
  // and the tap. Before each entry goes into the model, the model is told
  // the values of that cycle whenever they differ from those it holds.
  int level_told [4] = '{default: 0};
  longint level_changes [4] = '{default: 0};

  function automatic void level_follow(int c);
`ifndef DEMOD_NETLIST
    int controls;
    int gain_manual;
    logic [31:0] index;
    case (c)
      0: begin
        controls = {dut.core.carriers[0].level.manual, dut.core.carriers[0].level.freeze};
        gain_manual = int'(dut.core.carriers[0].level.gain_manual);
        index = dut.core.carriers[0].entry_index;
      end
      1: begin
        controls = {dut.core.carriers[1].level.manual, dut.core.carriers[1].level.freeze};
        gain_manual = int'(dut.core.carriers[1].level.gain_manual);
        index = dut.core.carriers[1].entry_index;
      end
      2: begin
        controls = {dut.core.carriers[2].level.manual, dut.core.carriers[2].level.freeze};
        gain_manual = int'(dut.core.carriers[2].level.gain_manual);
        index = dut.core.carriers[2].entry_index;
      end
      default: begin
        controls = {dut.core.carriers[3].level.manual, dut.core.carriers[3].level.freeze};
        gain_manual = int'(dut.core.carriers[3].level.gain_manual);
        index = dut.core.carriers[3].entry_index;
      end
    endcase
    if ((controls | (gain_manual << 2)) != level_told[c]) begin
      check(dm_set_level_registers_from(model[c], index, controls, gain_manual) != 0,
            $sformatf("carrier %0d: model refused the level controls at entry %0d", c, index));
      level_told[c] = controls | (gain_manual << 2);
      level_changes[c]++;
      note($sformatf("carrier %0d: LEVEL_CONTROL %0d GAIN_MANUAL %0d from entry %0d", c, controls, gain_manual, index));
    end
`endif
  endfunction

// Scan capture of the final netlist against a second instance held at each loaded state.
`timescale 1ns/1ps

module scan_capture_tb;

    parameter FLOPS = 1;
    parameter GATES = 1;
    localparam CHAINS = 8;
    localparam PERIOD = 10.0;           // shift mode
    localparam REPORTS = 20;

    reg          clk = 1'b0;
    reg          scan_en = 1'b1;
    reg  [7:0]   scan_in = 8'd0;
    wire [7:0]   scan_out;
    reg  [158:0] port_in = 159'd0;

    // DESIGN
    // Both instances see the same functional inputs with reset released. The
    // reference instance gets a clock edge only at each capture, and its
    // scan_en stays low.
    reg  reference_clock_on = 1'b0;
    wire reference_clk = clk & reference_clock_on;

    seq_top dut (
        .clk            (clk),
        .rst_n          (1'b1),
        .rtr_cfg_valid  (port_in[0]),
        .rtr_cfg_ready  (),
        .rtr_cfg_last   (port_in[1]),
        .rtr_cfg_data   (port_in[129:2]),
        .rtr_sts_valid  (),
        .rtr_sts_ready  (port_in[130]),
        .rtr_sts_data   (),
        .dma0_uop_valid (),
        .dma0_uop_ready (port_in[131]),
        .dma0_uop_data  (),
        .dma0_sem_valid (port_in[132]),
        .dma0_sem_index (port_in[137:133]),
        .dma1_uop_valid (),
        .dma1_uop_ready (port_in[138]),
        .dma1_uop_data  (),
        .dma1_sem_valid (port_in[139]),
        .dma1_sem_index (port_in[144:140]),
        .mtx_uop_valid  (),
        .mtx_uop_ready  (port_in[145]),
        .mtx_uop_data   (),
        .mtx_sem_valid  (port_in[146]),
        .mtx_sem_index  (port_in[151:147]),
        .vec_uop_valid  (),
        .vec_uop_ready  (port_in[152]),
        .vec_uop_data   (),
        .vec_sem_valid  (port_in[153]),
        .vec_sem_index  (port_in[158:154]),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    seq_top reference (
        .clk            (reference_clk),
        .rst_n          (1'b1),
        .rtr_cfg_valid  (port_in[0]),
        .rtr_cfg_ready  (),
        .rtr_cfg_last   (port_in[1]),
        .rtr_cfg_data   (port_in[129:2]),
        .rtr_sts_valid  (),
        .rtr_sts_ready  (port_in[130]),
        .rtr_sts_data   (),
        .dma0_uop_valid (),
        .dma0_uop_ready (port_in[131]),
        .dma0_uop_data  (),
        .dma0_sem_valid (port_in[132]),
        .dma0_sem_index (port_in[137:133]),
        .dma1_uop_valid (),
        .dma1_uop_ready (port_in[138]),
        .dma1_uop_data  (),
        .dma1_sem_valid (port_in[139]),
        .dma1_sem_index (port_in[144:140]),
        .mtx_uop_valid  (),
        .mtx_uop_ready  (port_in[145]),
        .mtx_uop_data   (),
        .mtx_sem_valid  (port_in[146]),
        .mtx_sem_index  (port_in[151:147]),
        .vec_uop_valid  (),
        .vec_uop_ready  (port_in[152]),
        .vec_uop_data   (),
        .vec_sem_valid  (port_in[153]),
        .vec_sem_index  (port_in[158:154]),
        .scan_en        (1'b0),
        .scan_in        (8'd0),
        .scan_out       ()
    );

    always #(PERIOD / 2.0) clk = ~clk;

    // RANDOM SOURCE
    integer seed = 1;
    reg [255:0] macro_word;

    function [255:0] random_word(input integer unused);
        integer part;
        begin
            for (part = 0; part < 8; part = part + 1) begin
                random_word[32*part +: 32] = $random(seed);
            end
        end
    endfunction

    // NETLIST MAP
    // Flop i is position i - offset of its chain, counted from scan_in.
    reg shifting = 1'b1;
    reg capturing = 1'b0;
    reg [FLOPS-1:0] load_bits;
    reg [FLOPS-1:0] reference_state;
    reg [FLOPS-1:0] reference_clocked;
    reg [FLOPS-1:0] reference_d;
    reg [FLOPS-1:0] expected;
    integer gate_clocks [0:GATES-1];
    integer gate_pulses [0:GATES-1];
    integer gate_low_pulses [0:GATES-1];

    `include "capture_map.vh"

    // SETTINGS
    integer length [0:CHAINS-1];
    integer invert [0:CHAINS-1];
    integer offset [0:CHAINS-1];
    integer patterns;
    integer longest;
    integer total;
    integer chain;
    integer value;
    reg [8*16-1:0] name;

    initial begin
        longest = 0;
        total = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            $sformat(name, "length%0d=%%d", chain);
            if (!$value$plusargs(name, value)) begin
                $display("CAPTURE FAIL no length for chain %0d", chain);
                $finish;
            end
            length[chain] = value;
            $sformat(name, "invert%0d=%%d", chain);
            invert[chain] = 0;
            if ($value$plusargs(name, value)) begin
                invert[chain] = value;
            end
            offset[chain] = total;
            total = total + length[chain];
            if (length[chain] > longest) begin
                longest = length[chain];
            end
        end
        if (total != FLOPS) begin
            $display("CAPTURE FAIL chains hold %0d flops, the map %0d", total, FLOPS);
            $finish;
        end
        if (!$value$plusargs("patterns=%d", patterns)) begin
            patterns = 4;
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
    end

    // TEST
    // Bit k of a chain is presented before shift edge longest - k, so that
    // every chain is full after longest edges; shorter chains drop their
    // first bits. The unload of a chain of n shows position n - e before
    // edge e.
    integer pattern;
    integer edges;
    integer index;
    integer position;
    integer compared = 0;
    integer mismatches = 0;
    integer unknown = 0;
    integer expected_unknown = 0;
    integer gate_faults = 0;
    integer gates_low = 0;
    reg observed;
    reg wanted;

    initial begin
        for (index = 0; index < GATES; index = index + 1) begin
            gate_clocks[index] = 0;
            gate_pulses[index] = 0;
            gate_low_pulses[index] = 0;
        end
        #1;
        @(negedge clk);
        for (pattern = 0; pattern <= patterns; pattern = pattern + 1) begin

            // NEXT PATTERN
            // Each bit flips the one before it with a chance of 1 in 8, which
            // loads random runs. Every flop that toggles in shift costs time
            // in all the gates behind it, and independent bits would toggle
            // half the flops at each edge.
            for (index = 0; index < FLOPS; index = index + 1) begin
                value = $random(seed);
                if (pattern == patterns) begin
                    load_bits[index] = 1'b0;
                end else if (index == 0) begin
                    load_bits[index] = value[16];
                end else begin
                    load_bits[index] = load_bits[index - 1] ^ (value[18:16] == 3'd0);
                end
            end
            if (pattern < patterns) begin
                for (index = 0; index < 159; index = index + 1) begin
                    value = $random(seed);
                    port_in[index] = value[16];
                end
            end

            // SHIFT
            scan_en = 1'b1;
            shifting = 1'b1;
            for (edges = 1; edges <= longest; edges = edges + 1) begin
                for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                    position = length[chain] - edges;
                    if (pattern > 0 && position >= 0) begin
                        index = offset[chain] + position;
                        wanted = expected[index] ^ PARITY[index] ^ invert[chain][0];
                        observed = scan_out[chain];
                        compared = compared + 1;
                        if (observed !== 1'b0 && observed !== 1'b1) begin
                            unknown = unknown + 1;
                        end
                        if (observed !== wanted) begin
                            if (mismatches < REPORTS) begin
                                $display("CAPTURE mismatch pattern %0d chain %0d position %0d: %b, expected %b",
                                         pattern - 1, chain, position, observed, wanted);
                            end
                            mismatches = mismatches + 1;
                        end
                    end
                    position = longest - edges;
                    scan_in[chain] = position < length[chain] ? load_bits[offset[chain] + position] : 1'b0;
                end
                @(negedge clk);
            end
            if (pattern == patterns) begin
                break;
            end

            // CAPTURE
            // The SRAM output registers are off the chains; both instances
            // get the same random word in each before the capture edge.
            scan_en = 1'b0;
            shifting = 1'b0;
            reference_state = load_bits ^ PARITY;
            hold_reference_state;
            set_macro_outputs;
            reference_clocked = {FLOPS{1'b0}};
            capturing = 1'b1;
            reference_clock_on = 1'b1;
            @(negedge clk);
            capturing = 1'b0;
            reference_clock_on = 1'b0;

            // EXPECTED STATE
            // A flop whose clock rose takes the inverse of D on QN; a gated
            // one keeps the loaded state.
            for (index = 0; index < FLOPS; index = index + 1) begin
                if (reference_clocked[index]) begin
                    expected[index] = ~reference_d[index];
                end else begin
                    expected[index] = reference_state[index];
                end
            end
            value = 0;
            for (index = 0; index < FLOPS; index = index + 1) begin
                if (expected[index] !== 1'b0 && expected[index] !== 1'b1) begin
                    value = value + 1;
                end
            end
            expected_unknown = expected_unknown + value;
            $display("CAPTURE pattern %0d: %0d flops clocked at capture, %0d unknown in the reference",
                     pattern, $countones(reference_clocked), value);
        end

        // CLOCK GATES
        // Every gate must pass every shift edge, and must be seen doing so
        // with its functional enable low.
        for (index = 0; index < GATES; index = index + 1) begin
            if (gate_low_pulses[index] > 0) begin
                gates_low = gates_low + 1;
            end
            if (gate_clocks[index] == 0 || gate_pulses[index] != gate_clocks[index]
                    || gate_low_pulses[index] == 0) begin
                if (gate_faults < REPORTS) begin
                    report_gate(index);
                end
                gate_faults = gate_faults + 1;
            end
        end
        $display("CAPTURE gates: %0d of %0d passed every shift edge, %0d seen with enable low",
                 GATES - gate_faults, GATES, gates_low);

        // VERDICT
        if (mismatches == 0 && unknown == 0 && expected_unknown == 0 && gate_faults == 0 && compared > 0) begin
            $display("CAPTURE PASS %0d patterns, %0d flop values compared, 0 mismatches, %0d of %0d clock gates open in shift",
                     patterns, compared, GATES - gate_faults, GATES);
        end else begin
            $display("CAPTURE FAIL %0d patterns, %0d flop values compared, %0d mismatches, %0d unknown captured, %0d unknown expected, %0d of %0d clock gates failed",
                     patterns, compared, mismatches, unknown, expected_unknown, gate_faults, GATES);
        end
        $finish;
    end

endmodule

// Scan flush of the stitched avts netlist
`timescale 1ns/1ps

module scan_flush_tb;

    localparam int  CHAINS = 12;
    localparam int  CLOCKS = 6;
    localparam int  MAX_LENGTH = 1000;
    localparam real HALF_PERIOD = 25.0;
    localparam int  HEAD = 8;
    localparam int  MARGIN = 64;
    localparam int  BURST = 16;
    localparam int  MIN_OVERLAP = 64;
    localparam int  MAX_BITS = 2 * MAX_LENGTH + MARGIN + HEAD + BURST + 1;

    // Shift clocks
    // Every clock is the shift clock gated by its own run bit, which changes
    // only while the shift clock is low.
    logic              shift_clock = 0;
    logic [CLOCKS-1:0] run = '0;
    wire  [CLOCKS-1:0] clock = {CLOCKS{shift_clock}} & run;
    string             clock_name [CLOCKS] = '{"lane0_clk", "lane1_clk", "lane2_clk", "usb_clk", "hclk", "core_clk"};

    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

    // Resets are held released, because test_mode takes them straight to the flops
    avts dut (
        .lane0_clk       (clock[0]),
        .lane1_clk       (clock[1]),
        .lane2_clk       (clock[2]),
        .usb_clk         (clock[3]),
        .hclk            (clock[4]),
        .core_clk        (clock[5]),
        .lane0_rst_n     (1'b1),
        .lane1_rst_n     (1'b1),
        .lane2_rst_n     (1'b1),
        .usb_rst_n       (1'b1),
        .hresetn         (1'b1),
        .core_rst_n      (1'b1),
        .lane0_data      (20'd0),
        .lane1_data      (20'd0),
        .lane2_data      (20'd0),
        .vid_valid       (),
        .vid_de          (),
        .vid_hsync       (),
        .vid_vsync       (),
        .vid_pixel0      (),
        .vid_pixel1      (),
        .vid_stamp_valid (),
        .vid_stamp_audio (),
        .vid_stamp       (),
        .usb_sof         (1'b0),
        .aud_valid       (),
        .aud_ready       (1'b1),
        .aud_data        (),
        .aud_channel     (),
        .aud_frame_start (),
        .aud_block_start (),
        .ahb_hsel        (1'b0),
        .ahb_haddr       (13'd0),
        .ahb_htrans      (2'd0),
        .ahb_hwrite      (1'b0),
        .ahb_hsize       (3'd2),
        .ahb_hwdata      (32'd0),
        .ahb_hready      (1'b1),
        .ahb_hreadyout   (),
        .ahb_hrdata      (),
        .ahb_hresp       (),
        .ahb_irq         (),
        .test_mode       (1'b1),
        .scan_en         (1'b1),
        .scan_in         (scan_in),
        .scan_out        (scan_out)
    );

    // Chain table
    string domain_name [CHAINS];
    int    domain [CHAINS];
    int    length [CHAINS];
    string first_flop [CHAINS];
    string last_flop [CHAINS];
    bit    listed [CHAINS];
    int    longest;
    int    table_errors;

    task automatic read_chain_table(input string path);
        int    file;
        string line;
        int    chain;
        int    count;
        string name;
        string first;
        string last;
        int    fields;

        for (int i = 0; i < CHAINS; i++) begin
            listed[i] = 0;
            domain[i] = -1;
            length[i] = 0;
            domain_name[i] = "-";
        end
        file = $fopen(path, "r");
        if (file == 0)
            $fatal(1, "chain table %s can't be read", path);
        while ($fgets(line, file) > 0) begin
            fields = $sscanf(line, "%d %s %d %s %s", chain, name, count, first, last);
            if (fields < 3)
                continue;
            if (chain < 0 || chain >= CHAINS || listed[chain]) begin
                $display("FAIL chain table line out of place: %s", line);
                table_errors++;
                continue;
            end
            listed[chain] = 1;
            domain_name[chain] = name;
            length[chain] = count;
            first_flop[chain] = "-";
            last_flop[chain] = "-";
            if (fields == 5) begin
                first_flop[chain] = first;
                last_flop[chain] = last;
            end
            for (int d = 0; d < CLOCKS; d++)
                if (clock_name[d] == name)
                    domain[chain] = d;
        end
        $fclose(file);

        longest = 0;
        for (int i = 0; i < CHAINS; i++) begin
            if (!listed[i] || domain[i] < 0 || length[i] < 1 || length[i] > MAX_LENGTH) begin
                $display("FAIL chain %0d is missing from the table, has no known clock or a length outside 1 to %0d",
                         i, MAX_LENGTH);
                table_errors++;
            end else if (length[i] > longest) begin
                longest = length[i];
            end
        end
    endtask

    // Patterns and what came back
    bit   pattern [CHAINS][MAX_BITS];
    logic captured [CHAINS][MAX_BITS];
    int   edges [CHAINS];
    int   checked [CHAINS];
    int   errors [CHAINS];
    int   first_error [CHAINS];

    task automatic make_patterns(input int seed);
        for (int i = 0; i < CHAINS; i++) begin
            for (int k = 0; k < MAX_BITS; k++)
                pattern[i][k] = k < HEAD ? k[1] : $random(seed) & 1;
            edges[i] = 0;
            checked[i] = 0;
            errors[i] = 0;
            first_error[i] = -1;
        end
    endtask

    // Output after edge k must be the input bit of edge k - length
    task automatic sample_and_drive(input logic [CLOCKS-1:0] mask);
        int k;

        for (int i = 0; i < CHAINS; i++) begin
            if (domain[i] < 0 || !mask[domain[i]])
                continue;
            k = edges[i];
            captured[i][k] = scan_out[i];
            if (k >= length[i]) begin
                checked[i]++;
                if (scan_out[i] !== pattern[i][k - length[i]]) begin
                    if (errors[i] == 0)
                        first_error[i] = k;
                    errors[i]++;
                end
            end
            scan_in[i] = pattern[i][k];
        end
    endtask

    // One shift cycle of the clocks in mask
    task automatic shift(input logic [CLOCKS-1:0] mask);
        run = mask;
        #(HALF_PERIOD);
        shift_clock = 1;
        for (int i = 0; i < CHAINS; i++)
            if (domain[i] >= 0 && mask[domain[i]])
                edges[i]++;
        #(HALF_PERIOD);
        shift_clock = 0;
        sample_and_drive(mask);
    endtask

    // Shortest delay that explains every captured bit
    function automatic string measured_length(input int i);
        bit match;

        if (domain[i] < 0)
            return "-";
        for (int delay = 0; delay <= edges[i] - MIN_OVERLAP; delay++) begin
            match = 1;
            for (int k = delay; k <= edges[i] && match; k++)
                match = captured[i][k] === pattern[i][k - delay];
            if (match)
                return $sformatf("%0d", delay);
        end
        return "none";
    endfunction

    initial begin
        string path;
        int    seed;
        int    scan_flops;
        int    plain_flops;
        int    spare_flops;
        int    on_chains;
        int    passed;
        int    failed;
        bit    good;

        if (!$value$plusargs("chains=%s", path))
            $fatal(1, "+chains=FILE is missing");
        if (!$value$plusargs("scan_flops=%d", scan_flops) || !$value$plusargs("plain_flops=%d", plain_flops)
            || !$value$plusargs("spare_flops=%d", spare_flops))
            $fatal(1, "+scan_flops, +plain_flops or +spare_flops is missing");
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;

        table_errors = 0;
        read_chain_table(path);
        make_patterns(seed);
        sample_and_drive('1);

        // Flush with every clock
        repeat (HEAD + longest + MARGIN)
            shift('1);

        // One domain at a time, where a flop on a foreign clock drops bits
        for (int d = 0; d < CLOCKS; d++)
            repeat (BURST)
                shift(CLOCKS'(1) << d);

        // Unload
        repeat (longest)
            shift('1);

        // Report
        passed = 0;
        failed = 0;
        on_chains = 0;
        $display("Chain table %s, seed %0d, shift clocks at %0.0f MHz.", path, seed, 1000.0 / (2.0 * HALF_PERIOD));
        $display("");
        $display("chain  clock      length  measured  bits checked  errors  result");
        for (int i = 0; i < CHAINS; i++) begin
            good = domain[i] >= 0 && errors[i] == 0 && checked[i] >= length[i] + MARGIN;
            $display("%5d  %-9s  %6d  %8s  %12d  %6d  %s", i, domain_name[i], length[i],
                     measured_length(i), checked[i], errors[i], good ? "pass" : "FAIL");
            if (good)
                passed++;
            else
                failed++;
            on_chains += length[i];
        end
        $display("");

        for (int i = 0; i < CHAINS; i++)
            if (errors[i] != 0)
                $display("Chain %0d (%s to %s) first went wrong after shift %0d with %b for input bit %0d.",
                         i, first_flop[i], last_flop[i], first_error[i], captured[i][first_error[i]],
                         first_error[i] - length[i]);

        good = table_errors == 0 && plain_flops == 0 && on_chains == scan_flops;
        $display("Scan flops in the database %0d, on the chains %0d, flops and latches without scan %0d, tied spare flops passed over %0d  %s",
                 scan_flops, on_chains, plain_flops, spare_flops, good ? "pass" : "FAIL");
        if (good)
            passed++;
        else
            failed++;

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "scan flush failed");
        $finish(0);
    end

endmodule

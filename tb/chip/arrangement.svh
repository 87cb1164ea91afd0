chip #(.TILES(TILES), .CODERS(CODERS), .LANES(LANES)) dut (.*);

// Lane count of each correlator partition (even, 24 to 32)
localparam LANES = 26;

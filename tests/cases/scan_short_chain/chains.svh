localparam integer CHAINS = 10;
localparam integer LONGEST = 2;
localparam integer LENGTH [0:CHAINS-1] = '{2, 2, 2, 2, 2, 2, 2, 2, 2, 1};
localparam integer INVERSIONS [0:CHAINS-1] = '{2, 2, 2, 2, 2, 2, 2, 2, 2, 1};

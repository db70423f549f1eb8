// A chip bus that crosses the channel_pyramid abstract from its north edge to its south edge.
module abstract_route_top (
    input  wire [255:0] bus_north,
    output wire [255:0] bus_south
);

    channel_pyramid u_block ();

    assign bus_south = bus_north;

endmodule

// Header extractor: selects a header from any lane and decodes it.
module pfdm_header_extract (
);
endmodule

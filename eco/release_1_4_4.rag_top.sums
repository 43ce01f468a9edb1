# Checksums of the final DEF and GDS (geometry, written without time stamps) of release 1.4.4.
# Written by flow/common/base_sums.py record; the ECO stage refuses a rebuilt base that differs.
rag_top def e5c4ede616be29655cd548b83b730339648148ca8be1d8b0630140e515804ef6
rag_top gds 99b4ce02840d53bfb6bc2a8b3669f08ef552ad466808c1a35d4f27237acd24b5

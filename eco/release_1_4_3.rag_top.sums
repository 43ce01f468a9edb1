# Checksums of the final DEF and GDS (geometry, written without time stamps) of release 1.4.3.
# Written by flow/common/base_sums.py record; the ECO stage refuses a rebuilt base that differs.
rag_top def 530f2ce5f7ba44211406c00cb6bebb5058654bd0c569984718de36fe79bdef17
rag_top gds 05ae10fa212410c8381680747ff2be5cb02af1c48cd4d7064cc7547c5d7852fd

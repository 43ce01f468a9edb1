# Checksums of the final DEF and GDS (geometry, written without time stamps) of release 1.4.2.
# Written by flow/common/base_sums.py record; the ECO stage refuses a rebuilt base that differs.
rag_node def e6bd2c89395be5426b9ed9cc57a6a3e6f4a8b8cf0735ffd6b1d4fe14c152a185
rag_node gds da8cbc2200b2a5cd46703f40729295a83f7ea011e85c72d15f23cc0bffe07876

# Checksums of the final DEF and GDS (geometry, written without time stamps) of release 1.3.
# Written by flow/common/base_sums.py record; the ECO stage refuses a rebuilt base that differs.
rag_top def 46136cef1ac46254d69c40244c1b358cd94d9e9a148b7e98b10bb5b61566730a
rag_top gds bcf5c9c81c7c1f8dd1aec057310ce996261b5d6c9295b7692643d1c41b47cbb2

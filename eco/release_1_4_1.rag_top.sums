# Checksums of the final DEF and GDS (geometry, written without time stamps) of release 1.4.1.
# Written by flow/common/base_sums.py record; the ECO stage refuses a rebuilt base that differs.
rag_top def 93dae3c2a178a57709131451db291ed97cfda7c25fa32bfd9bb67751411d3716
rag_top gds 528d46e663dd53da7e1f3983f6d84d0e4963c8bc4b700f7d9f53a88e6d5cd4f6

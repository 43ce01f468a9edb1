# Checksums of the final DEF and GDS (geometry, written without time stamps) of release 1.3.
# Written by flow/common/base_sums.py record; the ECO stage refuses a rebuilt base that differs.
rag_node def f039f77bd35aa3fefbcea94c413153529529763163787b24829c2559ea7b2c69
rag_node gds b909d4a6a0f02ddbc8d80498dab8b28587bd9dae63a93b355855c63d60f28203

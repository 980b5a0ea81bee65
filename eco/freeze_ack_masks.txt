# Metal and via masks of release 2.1 against release 2.0
# Written by flow/list_changed_masks.py; base layers are judged by sign-off's frozen check.
# mask state polygons area_um2 gds_layers
M1   same          0       0.0000  19/0 19/251
M2   changed     380       0.5401  20/0 20/251
M3   changed     418       0.7876  30/0 30/251
M4   changed     463       3.8779  40/0 40/251
M5   changed     257       2.4351  50/0 50/251
M6   same          0       0.0000  60/0 60/251
M7   same          0       0.0000  70/0 70/251
M8   same          0       0.0000  80/0 80/251
M9   same          0       0.0000  90/0 90/251
V0   same          0       0.0000  18/0
V1   changed      96       0.0311  21/0
V2   changed     154       0.0499  25/0
V3   changed     126       0.0544  35/0
V4   changed     168       0.0968  45/0
V5   same          0       0.0000  55/0
V6   same          0       0.0000  65/0
V7   same          0       0.0000  75/0
V8   same          0       0.0000  85/0
V9   same          0       0.0000  95/0
# changed: M2 M3 M4 M5 V1 V2 V3 V4

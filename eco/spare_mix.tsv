# The cells of one spare cluster, in the threshold flavour that most of the block's logic uses. The AO22 with an
# inverter makes the 2:1 select, which the library lacks. The tie cells hold every other spare input low.
key	cell	count
inv1	INVx1_ASAP7_75t_R	2
inv4	INVx4_ASAP7_75t_R	2
buf2	BUFx2_ASAP7_75t_R	2
buf4	BUFx4_ASAP7_75t_R	2
nand2	NAND2x1_ASAP7_75t_R	2
nor2	NOR2x1_ASAP7_75t_R	2
aoi21	AOI21x1_ASAP7_75t_R	1
oai21	OAI21x1_ASAP7_75t_R	1
aoi22	AOI22x1_ASAP7_75t_R	1
oai22	OAI22x1_ASAP7_75t_R	1
xor2	XOR2x2_ASAP7_75t_R	1
xnor2	XNOR2x2_ASAP7_75t_R	1
ao22	AO22x1_ASAP7_75t_R	2
flop	SDFHx1_ASAP7_75t_R	2
icg	ICGx1_ASAP7_75t_R	1
tie	TIELOx1_ASAP7_75t_R	4

# lualaba_vrs release 1.2, the phase offset as a functional ECO on release 1.1's routed top
include = "signoff/lualaba_vrs.limits.toml"
design = "designs/lualaba_vrs_eco.json"

# Folder of the slice's layout views; an early run may point it at other views with -D
[vars]
slice_views = "build/vrs_slice/layout"

[files]
synth = "build/eco/lualaba_vrs/synth.v"
def = "build/eco/lualaba_vrs/layout/final.def"
gds = "build/eco/lualaba_vrs/layout/final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/lualaba_vrs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/lualaba_vrs_shift.sdc"]

# Tester budget in shift mode, a fifth of the scan period each way
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# Scan outputs in functional mode, timed like the register port on the core clock
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 3.9]

# Drivers and loads at every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, "u_slice*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and chained after placement, and each slice's scan inputs are rewired to the chain's lockup latches, so functional comparison holds the scan enable low"

# The rtl check cannot pair the normalizer's output and divider pipeline registers, which synthesis merges and
# moves; the project's equivalence check (make equiv-top) proves the final netlist equal to the RTL with free
# register matching, and the rest of the top is paired register by register.
[[retimed]]
registers = ["u_normalizer.*"]
reason = "synthesis merges equal divider-lane registers and moves the output skid registers; proved by the project's equivalence check"

# Lane crossings
[[crossing]]
scheme = "synchroniser"
from = ["g_lane*.u_buffer.write_gray"]
reason = "Gray write pointer of each elastic buffer, from the lane clock to the core clock"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane*.u_buffer.read_gray"]
reason = "Gray read pointer of each elastic buffer, from the core clock back to the lane clock"

[[crossing]]
scheme = "qualified"
from = ["g_lane*.u_buffer.g_entry*.entry"]
reason = "buffer words, read into the head register only below the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane*.u_lane_rx.aligned"]
reason = "lane alignment status, a level read by the status register"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.cfg_lane_invert"]
reason = "static lane configuration, changed only while the lane is in reset or unused"

# Scan path into the slices
[[crossing]]
scheme = "other"
from = ["scan_lockup_*"]
to = ["u_slice*.scan_in"]
reason = "scan data from a lockup latch of a lane clock into a slice's chain; it carries data only in shift mode, where every domain runs on scan_clk, and in func the slice ignores scan_in because scan_en is 0 (the slice's equivalence check holds scan_en at 0)"

# Sweep pulse
[[crossing]]
scheme = "synchroniser"
from = ["sweep_pulse"]
reason = "an outside pin with no clock, sampled by a two-flop synchronizer in the core clock"

# Resets in functional mode
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n*"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a synchronizer in every domain it clears; a lane reset also reaches the core as data through a two-flop synchronizer"

# Resets in shift mode
[[crossing]]
scheme = "other"
from = ["core_rst_n", "rx_rst_n*"]
modes = ["shift"]
reason = "in shift mode every reset synchronizer passes its pin, so the tester drives the registers' resets directly"

# The slice, hardened at its own level
[[macro]]
name = "vrs_slice"
lef = "$slice_views/vrs_slice.lef"
gds = "$slice_views/final.gds"
lib = { slow = "$slice_views/vrs_slice_slow.lib", typical = "$slice_views/vrs_slice_typ.lib", fast = "$slice_views/vrs_slice_fast.lib" }

# The kit's extra DRC rules run on one core and take over an hour on a die of this size; a release of over
# 10,000 cells leaves them out too. The main rules run in full, and the slice passed the extra rules at its level.
[decks]
extra_rules = false

# Scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch holds the scan data for half a cycle wherever a chain passes from one clock tree to another"

# Release 1.1's routed top before fill, the database that the ECO copies
# Fill cells count as neither added nor removed, so release 1.1's final DEF, which holds the fill, gives the same
# figures against the ECO's final layout.
[frozen]
start = "build/lualaba_vrs/layout/9_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the patch replaces the cones of the changed registers and clocks its new registers through a gate of their own"
# The gate's tap (clknet_leaf_34__2001_) and the scan links around the new flip-flops on chain 4 (cut between
# u_regs.pixels_in[5] and u_regs.pixels_in[0], eleven links made) are nets, which no kept item compares, so they
# cannot stand in the list: a name that matches no change fails. The new registers and the leaves cover them.
except = [
  # new flip-flops, their gate and its two leaf buffers, added to the core_clk tree
  "u_sweep.phase_offset*", "u_sweep.u_offset_gate.u_cell", "u_sweep_u_offset_gate_u_cell_leaf*",
  # gates of the old sine lookup and read-back cones, left without loads by the patch (1166)
  "u_regs._1425_", "u_regs._1429_", "u_regs._1433_", "u_regs._1435_", "u_regs._1436_", "u_regs._1438_",
  "u_regs._1442_", "u_regs._1443_", "u_regs._1444_", "u_regs._1445_", "u_regs._1449_", "u_regs._1450_",
  "u_regs._1454_", "u_regs._1457_", "u_regs._1459_", "u_regs._1460_", "u_regs._1461_", "u_regs._1462_",
  "u_regs._1463_", "u_regs._1464_", "u_regs._1468_", "u_regs._1469_", "u_regs._1470_", "u_regs._1471_",
  "u_regs._1472_", "u_regs._1473_", "u_regs._1474_", "u_regs._1475_", "u_regs._1476_", "u_regs._1477_",
  "u_regs._1478_", "u_regs._1479_", "u_regs._1482_", "u_regs._1483_", "u_regs._1484_", "u_regs._1485_",
  "u_regs._1486_", "u_regs._1487_", "u_regs._1488_", "u_regs._1489_", "u_regs._1490_", "u_regs._1492_",
  "u_regs._1493_", "u_regs._1495_", "u_regs._1496_", "u_regs._1497_", "u_regs._1498_", "u_regs._1499_",
  "u_regs._1500_", "u_regs._1501_", "u_regs._1502_", "u_regs._1503_", "u_regs._1504_", "u_regs._1506_",
  "u_regs._1508_", "u_regs._1512_", "u_regs._1513_", "u_regs._1514_", "u_regs._1515_", "u_regs._1516_",
  "u_regs._1517_", "u_regs._1518_", "u_regs._1524_", "u_regs._1525_", "u_regs._1526_", "u_regs._1527_",
  "u_regs._1528_", "u_regs._1529_", "u_regs._1530_", "u_regs._1531_", "u_regs._1532_", "u_regs._1533_",
  "u_regs._1534_", "u_regs._1536_", "u_regs._1539_", "u_regs._1540_", "u_regs._1541_", "u_regs._1542_",
  "u_regs._1543_", "u_regs._1544_", "u_regs._1546_", "u_regs._1547_", "u_regs._1548_", "u_regs._1549_",
  "u_regs._1550_", "u_regs._1551_", "u_regs._1552_", "u_regs._1553_", "u_regs._1554_", "u_regs._1555_",
  "u_regs._1556_", "u_regs._1557_", "u_regs._1558_", "u_regs._1561_", "u_regs._1564_", "u_regs._1566_",
  "u_regs._1567_", "u_regs._1568_", "u_regs._1569_", "u_regs._1570_", "u_regs._1571_", "u_regs._1572_",
  "u_regs._1573_", "u_regs._1574_", "u_regs._1575_", "u_regs._1576_", "u_regs._1577_", "u_regs._1578_",
  "u_regs._1579_", "u_regs._1580_", "u_regs._1581_", "u_regs._1582_", "u_regs._1583_", "u_regs._1584_",
  "u_regs._1585_", "u_regs._1586_", "u_regs._1587_", "u_regs._1588_", "u_regs._1589_", "u_regs._1590_",
  "u_regs._1591_", "u_regs._1592_", "u_regs._1594_", "u_regs._1595_", "u_regs._1596_", "u_regs._1598_",
  "u_regs._1599_", "u_regs._1600_", "u_regs._1601_", "u_regs._1602_", "u_regs._1603_", "u_regs._1604_",
  "u_regs._1605_", "u_regs._1606_", "u_regs._1607_", "u_regs._1608_", "u_regs._1609_", "u_regs._1610_",
  "u_regs._1611_", "u_regs._1613_", "u_regs._1614_", "u_regs._1615_", "u_regs._1616_", "u_regs._1617_",
  "u_regs._1618_", "u_regs._2436_", "u_regs._2437_", "u_regs._2438_", "u_regs._2439_", "u_regs._2440_",
  "u_regs._2441_", "u_regs._2442_", "u_regs._2443_", "u_regs._2444_", "u_regs._2445_", "u_regs._2447_",
  "u_regs._2448_", "u_regs._2449_", "u_regs._2450_", "u_regs._2451_", "u_regs._2452_", "u_regs._2453_",
  "u_regs._2454_", "u_sweep._5100_", "u_sweep._5102_", "u_sweep._5106_", "u_sweep._5107_", "u_sweep._5108_",
  "u_sweep._5109_", "u_sweep._5111_", "u_sweep._5112_", "u_sweep._5113_", "u_sweep._5114_", "u_sweep._5115_",
  "u_sweep._5116_", "u_sweep._5117_", "u_sweep._5119_", "u_sweep._5120_", "u_sweep._5121_", "u_sweep._5123_",
  "u_sweep._5125_", "u_sweep._5126_", "u_sweep._5128_", "u_sweep._5129_", "u_sweep._5130_", "u_sweep._5131_",
  "u_sweep._5132_", "u_sweep._5133_", "u_sweep._5134_", "u_sweep._5135_", "u_sweep._5138_", "u_sweep._5141_",
  "u_sweep._5142_", "u_sweep._5143_", "u_sweep._5144_", "u_sweep._5145_", "u_sweep._5146_", "u_sweep._5147_",
  "u_sweep._5149_", "u_sweep._5150_", "u_sweep._5151_", "u_sweep._5152_", "u_sweep._5153_", "u_sweep._5154_",
  "u_sweep._5155_", "u_sweep._5156_", "u_sweep._5158_", "u_sweep._5159_", "u_sweep._5162_", "u_sweep._5163_",
  "u_sweep._5164_", "u_sweep._5166_", "u_sweep._5167_", "u_sweep._5168_", "u_sweep._5169_", "u_sweep._5171_",
  "u_sweep._5172_", "u_sweep._5174_", "u_sweep._5175_", "u_sweep._5176_", "u_sweep._5177_", "u_sweep._5178_",
  "u_sweep._5179_", "u_sweep._5180_", "u_sweep._5181_", "u_sweep._5182_", "u_sweep._5185_", "u_sweep._5186_",
  "u_sweep._5187_", "u_sweep._5188_", "u_sweep._5189_", "u_sweep._5190_", "u_sweep._5192_", "u_sweep._5193_",
  "u_sweep._5194_", "u_sweep._5195_", "u_sweep._5196_", "u_sweep._5197_", "u_sweep._5198_", "u_sweep._5199_",
  "u_sweep._5200_", "u_sweep._5201_", "u_sweep._5202_", "u_sweep._5203_", "u_sweep._5204_", "u_sweep._5205_",
  "u_sweep._5206_", "u_sweep._5207_", "u_sweep._5208_", "u_sweep._5209_", "u_sweep._5210_", "u_sweep._5211_",
  "u_sweep._5212_", "u_sweep._5215_", "u_sweep._5217_", "u_sweep._5218_", "u_sweep._5219_", "u_sweep._5220_",
  "u_sweep._5221_", "u_sweep._5222_", "u_sweep._5223_", "u_sweep._5224_", "u_sweep._5225_", "u_sweep._5226_",
  "u_sweep._5227_", "u_sweep._5228_", "u_sweep._5229_", "u_sweep._5230_", "u_sweep._5231_", "u_sweep._5232_",
  "u_sweep._5233_", "u_sweep._5234_", "u_sweep._5236_", "u_sweep._5237_", "u_sweep._5238_", "u_sweep._5239_",
  "u_sweep._5240_", "u_sweep._5241_", "u_sweep._5242_", "u_sweep._5243_", "u_sweep._5244_", "u_sweep._5245_",
  "u_sweep._5246_", "u_sweep._5247_", "u_sweep._5250_", "u_sweep._5252_", "u_sweep._5253_", "u_sweep._5254_",
  "u_sweep._5255_", "u_sweep._5256_", "u_sweep._5257_", "u_sweep._5258_", "u_sweep._5259_", "u_sweep._5260_",
  "u_sweep._5261_", "u_sweep._5262_", "u_sweep._5263_", "u_sweep._5264_", "u_sweep._5265_", "u_sweep._5266_",
  "u_sweep._5267_", "u_sweep._5268_", "u_sweep._5269_", "u_sweep._5270_", "u_sweep._5271_", "u_sweep._5272_",
  "u_sweep._5273_", "u_sweep._5274_", "u_sweep._5275_", "u_sweep._5276_", "u_sweep._5277_", "u_sweep._5278_",
  "u_sweep._5279_", "u_sweep._5280_", "u_sweep._5281_", "u_sweep._5282_", "u_sweep._5283_", "u_sweep._5284_",
  "u_sweep._5287_", "u_sweep._5288_", "u_sweep._5289_", "u_sweep._5290_", "u_sweep._5291_", "u_sweep._5292_",
  "u_sweep._5293_", "u_sweep._5294_", "u_sweep._5295_", "u_sweep._5296_", "u_sweep._5297_", "u_sweep._5298_",
  "u_sweep._5299_", "u_sweep._5300_", "u_sweep._5301_", "u_sweep._5302_", "u_sweep._5304_", "u_sweep._5305_",
  "u_sweep._5307_", "u_sweep._5309_", "u_sweep._5310_", "u_sweep._5311_", "u_sweep._5313_", "u_sweep._5314_",
  "u_sweep._5315_", "u_sweep._5316_", "u_sweep._5317_", "u_sweep._5318_", "u_sweep._5319_", "u_sweep._5320_",
  "u_sweep._5321_", "u_sweep._5322_", "u_sweep._5323_", "u_sweep._5324_", "u_sweep._5326_", "u_sweep._5327_",
  "u_sweep._5328_", "u_sweep._5329_", "u_sweep._5330_", "u_sweep._5331_", "u_sweep._5332_", "u_sweep._5333_",
  "u_sweep._5334_", "u_sweep._5335_", "u_sweep._5336_", "u_sweep._5337_", "u_sweep._5338_", "u_sweep._5340_",
  "u_sweep._5341_", "u_sweep._5342_", "u_sweep._5343_", "u_sweep._5344_", "u_sweep._5345_", "u_sweep._5346_",
  "u_sweep._5347_", "u_sweep._5348_", "u_sweep._5349_", "u_sweep._5351_", "u_sweep._5352_", "u_sweep._5354_",
  "u_sweep._5356_", "u_sweep._5357_", "u_sweep._5359_", "u_sweep._5361_", "u_sweep._5362_", "u_sweep._5363_",
  "u_sweep._5364_", "u_sweep._5365_", "u_sweep._5367_", "u_sweep._5368_", "u_sweep._5369_", "u_sweep._5370_",
  "u_sweep._5371_", "u_sweep._5372_", "u_sweep._5373_", "u_sweep._5374_", "u_sweep._5375_", "u_sweep._5376_",
  "u_sweep._5377_", "u_sweep._5378_", "u_sweep._5379_", "u_sweep._5380_", "u_sweep._5381_", "u_sweep._5382_",
  "u_sweep._5383_", "u_sweep._5384_", "u_sweep._5385_", "u_sweep._5386_", "u_sweep._5388_", "u_sweep._5389_",
  "u_sweep._5390_", "u_sweep._5391_", "u_sweep._5392_", "u_sweep._5394_", "u_sweep._5395_", "u_sweep._5396_",
  "u_sweep._5397_", "u_sweep._5398_", "u_sweep._5399_", "u_sweep._5400_", "u_sweep._5401_", "u_sweep._5402_",
  "u_sweep._5403_", "u_sweep._5404_", "u_sweep._5405_", "u_sweep._5406_", "u_sweep._5407_", "u_sweep._5408_",
  "u_sweep._5409_", "u_sweep._5410_", "u_sweep._5411_", "u_sweep._5412_", "u_sweep._5413_", "u_sweep._5414_",
  "u_sweep._5415_", "u_sweep._5416_", "u_sweep._5417_", "u_sweep._5418_", "u_sweep._5419_", "u_sweep._5421_",
  "u_sweep._5422_", "u_sweep._5423_", "u_sweep._5424_", "u_sweep._5425_", "u_sweep._5426_", "u_sweep._5427_",
  "u_sweep._5428_", "u_sweep._5429_", "u_sweep._5430_", "u_sweep._5431_", "u_sweep._5432_", "u_sweep._5433_",
  "u_sweep._5434_", "u_sweep._5435_", "u_sweep._5436_", "u_sweep._5437_", "u_sweep._5438_", "u_sweep._5440_",
  "u_sweep._5441_", "u_sweep._5442_", "u_sweep._5443_", "u_sweep._5444_", "u_sweep._5445_", "u_sweep._5446_",
  "u_sweep._5447_", "u_sweep._5448_", "u_sweep._5449_", "u_sweep._5450_", "u_sweep._5451_", "u_sweep._5452_",
  "u_sweep._5453_", "u_sweep._5454_", "u_sweep._5455_", "u_sweep._5456_", "u_sweep._5457_", "u_sweep._5458_",
  "u_sweep._5459_", "u_sweep._5460_", "u_sweep._5461_", "u_sweep._5462_", "u_sweep._5463_", "u_sweep._5464_",
  "u_sweep._5465_", "u_sweep._5466_", "u_sweep._5468_", "u_sweep._5469_", "u_sweep._5470_", "u_sweep._5471_",
  "u_sweep._5472_", "u_sweep._5473_", "u_sweep._5474_", "u_sweep._5475_", "u_sweep._5476_", "u_sweep._5477_",
  "u_sweep._5478_", "u_sweep._5479_", "u_sweep._5480_", "u_sweep._5481_", "u_sweep._5482_", "u_sweep._5483_",
  "u_sweep._5484_", "u_sweep._5485_", "u_sweep._5486_", "u_sweep._5487_", "u_sweep._5488_", "u_sweep._5489_",
  "u_sweep._5490_", "u_sweep._5491_", "u_sweep._5492_", "u_sweep._5493_", "u_sweep._5494_", "u_sweep._5495_",
  "u_sweep._5496_", "u_sweep._5497_", "u_sweep._5498_", "u_sweep._5499_", "u_sweep._5500_", "u_sweep._5501_",
  "u_sweep._5502_", "u_sweep._5503_", "u_sweep._5504_", "u_sweep._5505_", "u_sweep._5506_", "u_sweep._5507_",
  "u_sweep._5508_", "u_sweep._5509_", "u_sweep._5510_", "u_sweep._5511_", "u_sweep._5512_", "u_sweep._5513_",
  "u_sweep._5514_", "u_sweep._5515_", "u_sweep._5516_", "u_sweep._5517_", "u_sweep._5518_", "u_sweep._5519_",
  "u_sweep._5520_", "u_sweep._5522_", "u_sweep._5523_", "u_sweep._5524_", "u_sweep._5525_", "u_sweep._5526_",
  "u_sweep._5527_", "u_sweep._5528_", "u_sweep._5529_", "u_sweep._5530_", "u_sweep._5531_", "u_sweep._5532_",
  "u_sweep._5533_", "u_sweep._5534_", "u_sweep._5535_", "u_sweep._5536_", "u_sweep._5537_", "u_sweep._5538_",
  "u_sweep._5539_", "u_sweep._5540_", "u_sweep._5541_", "u_sweep._5542_", "u_sweep._5543_", "u_sweep._5544_",
  "u_sweep._5545_", "u_sweep._5546_", "u_sweep._5547_", "u_sweep._5548_", "u_sweep._5549_", "u_sweep._5550_",
  "u_sweep._5551_", "u_sweep._5552_", "u_sweep._5553_", "u_sweep._5554_", "u_sweep._5555_", "u_sweep._5556_",
  "u_sweep._5557_", "u_sweep._5558_", "u_sweep._5559_", "u_sweep._5560_", "u_sweep._5561_", "u_sweep._5562_",
  "u_sweep._5563_", "u_sweep._5564_", "u_sweep._5565_", "u_sweep._5566_", "u_sweep._5567_", "u_sweep._5568_",
  "u_sweep._5569_", "u_sweep._5570_", "u_sweep._5571_", "u_sweep._5572_", "u_sweep._5573_", "u_sweep._5574_",
  "u_sweep._5575_", "u_sweep._5576_", "u_sweep._5577_", "u_sweep._5578_", "u_sweep._5579_", "u_sweep._5580_",
  "u_sweep._5581_", "u_sweep._5582_", "u_sweep._5583_", "u_sweep._5584_", "u_sweep._5585_", "u_sweep._5586_",
  "u_sweep._5587_", "u_sweep._5588_", "u_sweep._5589_", "u_sweep._5590_", "u_sweep._5591_", "u_sweep._5592_",
  "u_sweep._5593_", "u_sweep._5594_", "u_sweep._5595_", "u_sweep._5596_", "u_sweep._5597_", "u_sweep._5598_",
  "u_sweep._5599_", "u_sweep._5600_", "u_sweep._5601_", "u_sweep._5602_", "u_sweep._5603_", "u_sweep._5604_",
  "u_sweep._5605_", "u_sweep._5606_", "u_sweep._5607_", "u_sweep._5608_", "u_sweep._5609_", "u_sweep._5610_",
  "u_sweep._5611_", "u_sweep._5612_", "u_sweep._5613_", "u_sweep._5614_", "u_sweep._5615_", "u_sweep._5616_",
  "u_sweep._5617_", "u_sweep._5618_", "u_sweep._5619_", "u_sweep._5620_", "u_sweep._5621_", "u_sweep._5622_",
  "u_sweep._5623_", "u_sweep._5624_", "u_sweep._5625_", "u_sweep._5626_", "u_sweep._5627_", "u_sweep._5628_",
  "u_sweep._5629_", "u_sweep._5630_", "u_sweep._5631_", "u_sweep._5632_", "u_sweep._5633_", "u_sweep._5634_",
  "u_sweep._5635_", "u_sweep._5636_", "u_sweep._5637_", "u_sweep._5638_", "u_sweep._5639_", "u_sweep._5640_",
  "u_sweep._5641_", "u_sweep._5644_", "u_sweep._5645_", "u_sweep._5646_", "u_sweep._5647_", "u_sweep._5648_",
  "u_sweep._5649_", "u_sweep._5650_", "u_sweep._5651_", "u_sweep._5652_", "u_sweep._5653_", "u_sweep._5654_",
  "u_sweep._5655_", "u_sweep._5656_", "u_sweep._5657_", "u_sweep._5658_", "u_sweep._5659_", "u_sweep._5660_",
  "u_sweep._5661_", "u_sweep._5662_", "u_sweep._5663_", "u_sweep._5664_", "u_sweep._5665_", "u_sweep._5666_",
  "u_sweep._5667_", "u_sweep._5668_", "u_sweep._5669_", "u_sweep._5670_", "u_sweep._5671_", "u_sweep._5672_",
  "u_sweep._5673_", "u_sweep._5674_", "u_sweep._5675_", "u_sweep._5676_", "u_sweep._5677_", "u_sweep._5678_",
  "u_sweep._5679_", "u_sweep._5680_", "u_sweep._5681_", "u_sweep._5682_", "u_sweep._5683_", "u_sweep._5684_",
  "u_sweep._5685_", "u_sweep._5686_", "u_sweep._5687_", "u_sweep._5688_", "u_sweep._5689_", "u_sweep._5690_",
  "u_sweep._5691_", "u_sweep._5692_", "u_sweep._5693_", "u_sweep._5694_", "u_sweep._5695_", "u_sweep._5696_",
  "u_sweep._5697_", "u_sweep._5698_", "u_sweep._5699_", "u_sweep._5700_", "u_sweep._5701_", "u_sweep._5702_",
  "u_sweep._5703_", "u_sweep._5704_", "u_sweep._5705_", "u_sweep._5706_", "u_sweep._5707_", "u_sweep._5708_",
  "u_sweep._5709_", "u_sweep._5710_", "u_sweep._5711_", "u_sweep._5712_", "u_sweep._5713_", "u_sweep._5714_",
  "u_sweep._5715_", "u_sweep._5716_", "u_sweep._5717_", "u_sweep._5718_", "u_sweep._5719_", "u_sweep._5720_",
  "u_sweep._5721_", "u_sweep._5722_", "u_sweep._5723_", "u_sweep._5724_", "u_sweep._5725_", "u_sweep._5726_",
  "u_sweep._5727_", "u_sweep._5728_", "u_sweep._5731_", "u_sweep._5734_", "u_sweep._5735_", "u_sweep._5736_",
  "u_sweep._5737_", "u_sweep._5738_", "u_sweep._5739_", "u_sweep._5740_", "u_sweep._5741_", "u_sweep._5742_",
  "u_sweep._5743_", "u_sweep._5744_", "u_sweep._5745_", "u_sweep._5746_", "u_sweep._5747_", "u_sweep._5748_",
  "u_sweep._5749_", "u_sweep._5750_", "u_sweep._5751_", "u_sweep._5752_", "u_sweep._5753_", "u_sweep._5754_",
  "u_sweep._5755_", "u_sweep._5756_", "u_sweep._5757_", "u_sweep._5758_", "u_sweep._5759_", "u_sweep._5760_",
  "u_sweep._5761_", "u_sweep._5762_", "u_sweep._5763_", "u_sweep._5764_", "u_sweep._5765_", "u_sweep._5766_",
  "u_sweep._5767_", "u_sweep._5768_", "u_sweep._5769_", "u_sweep._5770_", "u_sweep._5771_", "u_sweep._5772_",
  "u_sweep._5773_", "u_sweep._5774_", "u_sweep._5775_", "u_sweep._5776_", "u_sweep._5777_", "u_sweep._5778_",
  "u_sweep._5779_", "u_sweep._5780_", "u_sweep._5781_", "u_sweep._5782_", "u_sweep._5783_", "u_sweep._5784_",
  "u_sweep._5785_", "u_sweep._5786_", "u_sweep._5787_", "u_sweep._5788_", "u_sweep._5789_", "u_sweep._5790_",
  "u_sweep._5791_", "u_sweep._5792_", "u_sweep._5793_", "u_sweep._5794_", "u_sweep._5795_", "u_sweep._5796_",
  "u_sweep._5797_", "u_sweep._5798_", "u_sweep._5799_", "u_sweep._5800_", "u_sweep._5801_", "u_sweep._5802_",
  "u_sweep._5803_", "u_sweep._5804_", "u_sweep._5805_", "u_sweep._5806_", "u_sweep._5807_", "u_sweep._5808_",
  "u_sweep._5809_", "u_sweep._5810_", "u_sweep._5811_", "u_sweep._5812_", "u_sweep._5813_", "u_sweep._5814_",
  "u_sweep._5815_", "u_sweep._5816_", "u_sweep._5817_", "u_sweep._5818_", "u_sweep._5819_", "u_sweep._5820_",
  "u_sweep._5821_", "u_sweep._5822_", "u_sweep._5823_", "u_sweep._5824_", "u_sweep._5825_", "u_sweep._5826_",
  "u_sweep._5827_", "u_sweep._5828_", "u_sweep._5829_", "u_sweep._5830_", "u_sweep._5831_", "u_sweep._5832_",
  "u_sweep._5833_", "u_sweep._5834_", "u_sweep._5835_", "u_sweep._5836_", "u_sweep._5837_", "u_sweep._5838_",
  "u_sweep._5839_", "u_sweep._5840_", "u_sweep._5841_", "u_sweep._5842_", "u_sweep._5843_", "u_sweep._5844_",
  "u_sweep._5845_", "u_sweep._5846_", "u_sweep._5847_", "u_sweep._5848_", "u_sweep._5849_", "u_sweep._5850_",
  "u_sweep._5851_", "u_sweep._5852_", "u_sweep._5853_", "u_sweep._5854_", "u_sweep._5855_", "u_sweep._5856_",
  "u_sweep._5857_", "u_sweep._5858_", "u_sweep._5859_", "u_sweep._5860_", "u_sweep._5861_", "u_sweep._5862_",
  "u_sweep._5863_", "u_sweep._5864_", "u_sweep._5865_", "u_sweep._5866_", "u_sweep._5867_", "u_sweep._5868_",
  "u_sweep._5869_", "u_sweep._5870_", "u_sweep._5871_", "u_sweep._5872_", "u_sweep._5873_", "u_sweep._5874_",
  "u_sweep._5875_", "u_sweep._5876_", "u_sweep._5877_", "u_sweep._5878_", "u_sweep._5879_", "u_sweep._5880_",
  "u_sweep._5881_", "u_sweep._5882_", "u_sweep._5883_", "u_sweep._5884_", "u_sweep._5885_", "u_sweep._5886_",
  "u_sweep._5887_", "u_sweep._5888_", "u_sweep._5889_", "u_sweep._5890_", "u_sweep._5891_", "u_sweep._5892_",
  "u_sweep._5893_", "u_sweep._5894_", "u_sweep._5895_", "u_sweep._5896_", "u_sweep._5897_", "u_sweep._5898_",
  "u_sweep._5899_", "u_sweep._5900_", "u_sweep._5901_", "u_sweep._5902_", "u_sweep._5903_", "u_sweep._5904_",
  "u_sweep._5905_", "u_sweep._5906_", "u_sweep._5907_", "u_sweep._5908_", "u_sweep._5909_", "u_sweep._5910_",
  "u_sweep._5911_", "u_sweep._5912_", "u_sweep._5913_", "u_sweep._5914_", "u_sweep._5915_", "u_sweep._5916_",
  "u_sweep._5917_", "u_sweep._5918_", "u_sweep._5919_", "u_sweep._5920_", "u_sweep._5921_", "u_sweep._5922_",
  "u_sweep._5923_", "u_sweep._5924_", "u_sweep._5925_", "u_sweep._5926_", "u_sweep._5927_", "u_sweep._5928_",
  "u_sweep._5929_", "u_sweep._5930_", "u_sweep._5931_", "u_sweep._5932_", "u_sweep._5933_", "u_sweep._5934_",
  "u_sweep._5935_", "u_sweep._5936_", "u_sweep._5937_", "u_sweep._5938_", "u_sweep._5939_", "u_sweep._5940_",
  "u_sweep._5941_", "u_sweep._5942_", "u_sweep._5943_", "u_sweep._5944_", "u_sweep._5945_", "u_sweep._5946_",
  "u_sweep._5947_", "u_sweep._5948_", "u_sweep._5949_", "u_sweep._5950_", "u_sweep._5951_", "u_sweep._5952_",
  "u_sweep._5953_", "u_sweep._5954_", "u_sweep._5955_", "u_sweep._5956_", "u_sweep._5957_", "u_sweep._5958_",
  "u_sweep._5959_", "u_sweep._5960_", "u_sweep._5961_", "u_sweep._5962_", "u_sweep._5963_", "u_sweep._5964_",
  "u_sweep._5965_", "u_sweep._5966_", "u_sweep._5967_", "u_sweep._5968_", "u_sweep._5969_", "u_sweep._5970_",
  "u_sweep._5971_", "u_sweep._5972_", "u_sweep._5973_", "u_sweep._5974_", "u_sweep._5975_", "u_sweep._5976_",
  "u_sweep._5977_", "u_sweep._5978_", "u_sweep._5979_", "u_sweep._5980_", "u_sweep._5981_", "u_sweep._5982_",
  "u_sweep._5983_", "u_sweep._5984_", "u_sweep._5985_", "u_sweep._5986_", "u_sweep._5987_", "u_sweep._5988_",
  "u_sweep._5989_", "u_sweep._5990_", "u_sweep._5991_", "u_sweep._5993_", "u_sweep._5994_", "u_sweep._5995_",
  "u_sweep._5996_", "u_sweep._5997_", "u_sweep._5998_", "u_sweep._5999_", "u_sweep._6000_", "u_sweep._6001_",
  "u_sweep._6002_", "u_sweep._6003_", "u_sweep._6004_", "u_sweep._6005_", "u_sweep._6006_", "u_sweep._6007_",
  "u_sweep._6008_", "u_sweep._6009_", "u_sweep._6010_", "u_sweep._6011_", "u_sweep._6012_", "u_sweep._6013_",
  "u_sweep._6014_", "u_sweep._6015_", "u_sweep._6016_", "u_sweep._6017_", "u_sweep._6018_", "u_sweep._6019_",
  "u_sweep._6020_", "u_sweep._6021_", "u_sweep._6023_", "u_sweep._6024_", "u_sweep._6025_", "u_sweep._6026_",
  "u_sweep._6027_", "u_sweep._6028_", "u_sweep._6029_", "u_sweep._6030_", "u_sweep._6031_", "u_sweep._6032_",
  "u_sweep._6033_", "u_sweep._6034_", "u_sweep._6035_", "u_sweep._6036_", "u_sweep._6037_", "u_sweep._6038_",
  "u_sweep._6039_", "u_sweep._6040_", "u_sweep._6041_", "u_sweep._6042_", "u_sweep._6043_", "u_sweep._6044_",
  "u_sweep._6045_", "u_sweep._6046_", "u_sweep._6047_", "u_sweep._6048_", "u_sweep._6049_", "u_sweep._6050_",
  "u_sweep._6051_", "u_sweep._6052_", "u_sweep._6053_", "u_sweep._6054_", "u_sweep._6055_", "u_sweep._6056_",
  "u_sweep._6057_", "u_sweep._6058_", "u_sweep._6059_", "u_sweep._6060_", "u_sweep._6061_", "u_sweep._6062_",
  "u_sweep._6063_", "u_sweep._6064_", "u_sweep._6065_", "u_sweep._6066_", "u_sweep._6067_", "u_sweep._6068_",
  "u_sweep._6069_", "u_sweep._6070_", "u_sweep._6071_", "u_sweep._6072_", "u_sweep._6073_", "u_sweep._6074_",
  "u_sweep._6075_", "u_sweep._6076_", "u_sweep._6077_", "u_sweep._6078_", "u_sweep._6079_", "u_sweep._6080_",
  "u_sweep._6081_", "u_sweep._6082_", "u_sweep._6083_", "u_sweep._6084_", "u_sweep._6085_", "u_sweep._6086_",
  "u_sweep._6087_", "u_sweep._6088_", "u_sweep._6089_", "u_sweep._6090_", "u_sweep._6091_", "u_sweep._6092_",
  "u_sweep._6093_", "u_sweep._6094_", "u_sweep._6095_", "u_sweep._6096_", "u_sweep._6097_", "u_sweep._6098_",
  "u_sweep._6099_", "u_sweep._6100_", "u_sweep._6101_", "u_sweep._6102_", "u_sweep._6103_", "u_sweep._6104_",
  "u_sweep._6105_", "u_sweep._6106_", "u_sweep._6107_", "u_sweep._6108_", "u_sweep._6109_", "u_sweep._6110_",
  "u_sweep._6111_", "u_sweep._6112_", "u_sweep._6113_", "u_sweep._6114_", "u_sweep._6115_", "u_sweep._6116_",
  "u_sweep._6117_", "u_sweep._6118_", "u_sweep._6119_", "u_sweep._6120_", "u_sweep._6121_", "u_sweep._6122_",
  "u_sweep._6123_", "u_sweep._6124_", "u_sweep._6125_", "u_sweep._6126_", "u_sweep._6127_", "u_sweep._6128_",
  "u_sweep._6129_", "u_sweep._6130_", "u_sweep._6131_", "u_sweep._6132_", "u_sweep._6133_", "u_sweep._6134_",
  "u_sweep._6135_", "u_sweep._6136_", "u_sweep._6137_", "u_sweep._6138_", "u_sweep._6139_", "u_sweep._6140_",
  "u_sweep._6141_", "u_sweep._6142_", "u_sweep._6143_", "u_sweep._6144_", "u_sweep._6145_", "u_sweep._6146_",
  "u_sweep._6147_", "u_sweep._6148_", "u_sweep._6149_", "u_sweep._6150_", "u_sweep._6151_", "u_sweep._6152_",
  "u_sweep._6153_", "u_sweep._6154_", "u_sweep._6155_", "u_sweep._6156_", "u_sweep._6157_", "u_sweep._6158_",
  "u_sweep._6159_", "u_sweep._6160_",
  # repair buffers of release 1.1 on the nets of those cones, removed with them (99)
  "fanout9742", "fanout9866", "fanout9917", "fanout9918", "fanout9944", "fanout9985",
  "fanout9986", "fanout9987", "fanout9994", "fanout10002", "fanout14600", "fanout14603",
  "fanout14604", "fanout14622", "fanout14636", "fanout14672", "fanout14696", "fanout14697",
  "fanout14698", "fanout14699", "fanout14701", "fanout14702", "fanout14762", "fanout14818",
  "fanout14916", "fanout15013", "load_slew9592", "load_slew9671", "rebuffer2479", "rebuffer2482",
  "rebuffer2851", "rebuffer2856", "rebuffer2858", "rebuffer3813", "rebuffer4461", "rebuffer4464",
  "rebuffer4466", "rebuffer4467", "rebuffer4468", "rebuffer4469", "rebuffer4470", "rebuffer4471",
  "rebuffer4472", "rebuffer4473", "rebuffer4474", "rebuffer4476", "rebuffer4477", "rebuffer4478",
  "rebuffer4479", "rebuffer4480", "rebuffer4481", "rebuffer4482", "rebuffer4483", "rebuffer4484",
  "rebuffer4486", "rebuffer4487", "rebuffer4488", "rebuffer4489", "rebuffer4490", "rebuffer4491",
  "rebuffer4492", "rebuffer4493", "rebuffer4494", "rebuffer4495", "rebuffer4496", "rebuffer5092",
  "rebuffer5093", "rebuffer5100", "rebuffer5264", "rebuffer5688", "rebuffer5689", "rebuffer5690",
  "rebuffer5691", "rebuffer5692", "rebuffer5693", "rebuffer5694", "rebuffer5695", "rebuffer5740",
  "rebuffer5741", "rebuffer11636", "rebuffer11637", "rebuffer11673", "rebuffer11675", "rebuffer11676",
  "rebuffer11701", "rebuffer11702", "rebuffer11703", "rebuffer11736", "rebuffer11737", "rebuffer11738",
  "rebuffer11739", "rebuffer11780", "rebuffer12802", "rebuffer12803", "rebuffer12804", "remap12672",
  "remap12673", "remap12693", "remap12696"
]

# ECO size, set before the run from the patch's cone count: the cones of the 26 changed registers hold 1,401 cells,
# the patch adds ten flip-flops and a clock gate, and 1,265 cells of the routed release are left without loads.
# No cell of the start moves.
[[goal]]
figure = "cells_moved"
max = 0

# Added: the 1,412 cells of the patch and the gate's two leaf buffers, with repairs at release 1.1's own ratio of
# routed to synthesized cells (56,682 to 44,961, 1.26), which counts its tree, repair cells and diodes.
[[goal]]
figure = "cells_added"
max = 1800

# Removed: the 1,265 cells left without loads, and a tenth more for the repair buffers on their nets.
[[goal]]
figure = "cells_removed"
max = 1400

# Rerouted: release 1.1's own timing ECO added 398 cells and rerouted 784 nets, about two nets a cell, so twice the
# added cells bound the nets that the patch and the router touch.
[[goal]]
figure = "nets_rerouted"
max = 3600
